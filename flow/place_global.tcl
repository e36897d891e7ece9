# okenite-cg global placement

source flow/setup.tcl
source flow/scan_trace.tcl
load_stage grid

# video output registers
# Key and fill leave from registers right at their pads, through the one mux cell that
# stands before every video pad. Each mux goes in the first row inside the core edge,
# level with its pad, and its register beside it (an inverter may stand between them for
# a register that resets to 1), and both stay there. The same search places the mux of
# vid_clk_out, whose input is the clock itself.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]

proc row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "no row holds the point $x $y"
}

# Put a cell at x (site grid) in the row that holds y, in that row's orientation.
proc put {block inst x y} {
    set row [row_at $block $x $y]
    set origin [[$row getBBox] xMin]
    set site [[$row getSite] getWidth]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

foreach pad [$block getInsts] {
    if {![string match u_pad_vid_* [$pad getName]] || [$pad findITerm c2p] eq "NULL"} continue
    set mux [[driver_of [[$pad findITerm c2p] getNet]] getInst]
    set register [source_of [$mux findITerm A0]]
    set box [$pad getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set mux_width [[$mux getMaster] getWidth]
    if {[$box yMax] <= [$core yMin]} {
        put $block $mux $middle_x [$core yMin]
        set spot [list [expr {$middle_x + $mux_width + 2 * $site}] [$core yMin]]
    } else {
        put $block $mux [expr {[$core xMax] - $mux_width}] $middle_y
        set spot [list [expr {[$core xMax] - $mux_width - 2 * $site}] $middle_y]
    }
    if {$register ne "" && [[$register getMaster] isSequential]} {
        set flop $register
        lassign $spot x y
        if {[$box yMax] > [$core yMin]} {
            set x [expr {$x - [[$flop getMaster] getWidth]}]
        }
        put $block $flop $x $y
    }
}

# tie nets
# Timing-driven placement buffers a tie net like any other net. The derivative's one tie
# for the reset pins of unreset registers came out as 1,300 buffers in 31 levels, which
# the ties of detailed placement then fed from their roots, so a grade can keep its tie
# nets whole here.
set tie_nets {}
if {$whole_tie_nets} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend tie_nets [[$iterm getNet] getName]
                }
            }
        }
    }
    set_dont_touch $tie_nets
    puts "ties: [llength $tie_nets] tie nets kept whole"
}

# The standard cells fill under half of the free core. A target density of 0.6 keeps each
# unit together near its SRAMs and pads instead of spreading it thinly over the core.
global_placement -timing_driven -routability_driven -density 0.6

# constraint gaps
# An endpoint without a constraint, an input or output without a delay, or a clock that
# reaches no register stops the flow here.
sta::redirect_string_begin
check_setup -verbose
set gaps [sta::redirect_string_end]
if {$gaps ne ""} {
    puts $gaps
    error "the constraints leave gaps"
}

if {[llength $tie_nets]} {
    unset_dont_touch $tie_nets
}

estimate_parasitics -placement
report_design_area
report_group_slacks

save_stage place_global
