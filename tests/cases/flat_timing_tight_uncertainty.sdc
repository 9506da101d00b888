# Top constraints with 800 ps more setup uncertainty on core_clk, which no core path can meet

source constraints/seacliff_me.sdc
set_clock_uncertainty -setup 835 [get_clocks core_clk]
