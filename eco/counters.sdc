# Constraints of the counters' synthesis alone, for release 1.2's patch (ps).
# The period is tighter than the tile's 689.6 ps because the patch is placed
# among the base's cells, where no logic is rebuilt: the adders are built for
# the time that is left once the clock skew, wires and setup of the placed
# counters are paid for.
create_clock -name clk -period 450 [get_ports clk]
set_input_delay 200 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
