# CORE CLOCK
create_clock -name clk -period 10.016 [get_ports clk]

# APB CLOCK
if {[llength [get_ports -quiet pclk]] > 0} {
  create_clock -name pclk -period 20.0 [get_ports pclk]
  set_clock_groups -asynchronous -group clk -group pclk
}
