# LOGIC REGION FACES
# The SRAM band fills the south, so every pin sits on the faces of the logic region above it.
set band_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set band_top [expr { max($band_top, [[$inst getBBox] yMax] / double($dbu)) }]
  }
}
set face_bottom [expr { $band_top + 1.0 }]
set face_middle [expr { ($face_bottom + $height) / 2 }]

# WEST FACE
# Lane 0 lies north-west and lane 2 south-west, and the feed arrives through the middle channel below this face.
constrain_ports $block left $face_middle $height {lane0_op_*}
constrain_ports $block left $face_bottom $face_middle {lane2_op_* feed_*}

# EAST FACE
constrain_ports $block right $face_middle $height {lane1_op_*}
constrain_ports $block right $face_bottom $face_middle {lane3_op_*}

# NORTH FACE
# The sequencer sits north of the gate.
constrain_ports $block top [expr { 0.3 * $width }] [expr { 0.7 * $width }] \
  {half_free kfree sub_ready clk rst_n scan_en test_mode scan_in* scan_out*}
