# STREAMS
# The streams enter and leave at mid height, where the middle channel meets the edge channels, so that
# the feed and the merged results run straight along it.
constrain_ports $block left [expr { $height / 2 - 20 }] [expr { $height / 2 + 20 }] {in_*}
constrain_ports $block right [expr { $height / 2 - 20 }] [expr { $height / 2 + 20 }] {out_*}

# REGISTER PORT
# The register port, register file and sequencer sit north of the gate in the centre column.
constrain_ports $block top [expr { $width / 2 - 40 }] [expr { $width / 2 + 40 }] {reg_*}

# CLOCK, RESET AND TEST
constrain_ports $block bottom [expr { $width / 2 - 5 }] [expr { $width / 2 + 5 }] {clk rst_n}
constrain_ports $block bottom [expr { $width / 2 + 5 }] [expr { $width / 2 + 40 }] {scan_en test_mode scan_in* scan_out*}
