# Crossings between clk and pclk, in ps; the bounds are one period of clk, the core clock in
# func and the 100 MHz shift clock in shift

# Configuration words enter clk by a four-phase handshake: the request passes a
# three-stage synchronizer while the word is held, so the word needs only to
# arrive within one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# Hold is not timed into clk from the unrelated pclk; the held word cannot race its request.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge and the status flags return to pclk through synchronizers;
# one clk period keeps each well inside a pclk cycle.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# Hold is not timed into pclk from the unrelated clk; every such path ends in a synchronizer.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
# Each reset gets a zero delay on its own clock only so that check_setup sees
# it as timed; the bound below replaces that check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# The resets are asynchronous and reach only the first stages of their
# synchronizers in both domains; one clk period bounds their skew there.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
# A reset edge is resynchronized in each domain, so its hold time against either clock is free.
set_false_path -hold -from [get_ports {rst_n presetn}]
