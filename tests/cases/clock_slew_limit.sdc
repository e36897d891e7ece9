# Fault case: a clock-path slew limit on the pixel clock, read together with pix_clock_unbuffered.tcl
set_max_transition -clock_path 0.5 [get_clocks pix_clk]
