# STREAMS
# The input stream enters at mid height, where the middle channel meets the west edge channel, so that
# the feed runs straight along it to the gate.
constrain_ports $block left [expr { $height / 2 - 20 }] [expr { $height / 2 + 20 }] {in_*}
# The output word leaves along the whole east edge: bits 128 to 255 from the queue's half north of the
# gate, through the north edge channel, and bits 0 to 127 from its half south of it, through the south
# edge channel. The handshake and the last flag stay at mid height with the queue's control.
set low_word {}
set high_word {}
foreach name [ports_matching $block {out_data*}] {
  if { ![regexp {\[(\d+)\]$} $name -> bit] } {
    utl::error FLW 931 "Output word port $name has no bit index"
  }
  if { $bit >= 128 } {
    lappend high_word $name
  } else {
    lappend low_word $name
  }
}
if { [llength $low_word] != 128 || [llength $high_word] != 128 } {
  utl::error FLW 932 "Expected 128 output word ports in each half, found [llength $low_word] and [llength $high_word]"
}
set_io_pin_constraint -pin_names $low_word -region right:[format %.2f 12.0]-[format %.2f [expr { floor($height / 2) - 12 }]]
set_io_pin_constraint -pin_names $high_word -region right:[format %.2f [expr { ceil($height / 2) + 12 }]]-[format %.2f [expr { floor($height) - 12 }]]
constrain_ports $block right [expr { $height / 2 - 10 }] [expr { $height / 2 + 10 }] {out_valid out_ready out_last}

# REGISTER PORT
# The register port, register file and sequencer sit north of the gate in the centre column.
constrain_ports $block top [expr { $width / 2 - 40 }] [expr { $width / 2 + 40 }] {reg_*}

# CLOCK, RESET AND TEST
constrain_ports $block bottom [expr { $width / 2 - 5 }] [expr { $width / 2 + 5 }] {clk rst_n}
constrain_ports $block bottom [expr { $width / 2 + 5 }] [expr { $width / 2 + 40 }] {scan_en test_mode scan_in* scan_out*}
