# EAST EDGE, HALF NEAREST THE TOP'S CENTRE LINE
# The operand bus is nearest the centre line, where the gate's logic faces it, and the results lie lowest, towards the output merge.
constrain_ports $block right [expr { 0.78 * $height }] $height {op_*}
constrain_ports $block right [expr { 0.70 * $height }] [expr { 0.78 * $height }] \
  {step_* clk rst_n scan_en test_mode scan_in* scan_out*}
constrain_ports $block right [expr { 0.50 * $height }] [expr { 0.70 * $height }] {res_*}
