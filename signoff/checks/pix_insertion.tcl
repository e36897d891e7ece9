# okenite-cg: pixel clock arrival at every register that it clocks

source signoff/checks/load_layout.tcl

# The clock is defined at the pix_clk port, so each arrival counts from the bond pad and
# holds the pad cell's delay. Arrivals are late ones, with the constraints' derate.
set rising [all_registers -clock_pins -rise_clock pix_clk]
foreach pin [all_registers -clock_pins -clock pix_clk] {
    set name [get_full_name $pin]
    if {[lsearch -exact $rising $pin] < 0} {
        puts "falling $name"
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    puts "latency $name [get_property $pin arrival_max_rise] $clocks"
}
puts "measured"
