# okenite-cg floorplan: outline, pad ring, SRAM rows and their halos

source flow/setup.tcl
source flow/pads.tcl

read_verilog $build_dir/synth/okenite.v
link_design okenite_chip

# outline
# The utilization rule puts the standard cells at 52% at most of the core that the SRAMs,
# their halos and the pad ring leave. Each SRAM with its 20 um halos on three sides takes
# 824.48 x 211.34 um, 0.1742 mm2. On the row grid the eleven keep about 1.92 mm2 of the
# core's rows from cells (the union of keep-outs that the utilization script takes: 1.926
# at a 2,220 um core, 1.917 at 2,240 um, as the rows fall).
#
# The plan's 31,000 cells at 16.4 um2 (0.51 mm2) asked for 1.917 + 0.51 / 0.52 = 2.89 mm2,
# less than the SRAM rows need (1,718 um high and 1,829 um wide at the least). The RTL
# synthesizes to 52,000 cells, and the routed layout of sign-off run 7 held 72,475 cells
# of 1.566 mm2 (scan flops, clock trees, repair buffers, tie cells and antenna diodes
# counted; fillers and taps not). The rule then asks for at least 1.566 / 0.52 = 3.012 mm2
# of free core and 1.926 + 3.012 = 4.938 mm2 in all: a square of 2,223 um. The core is
# 2,240 um (rows of 5.013 mm2, 3.095 mm2 free, 50.6% at run 7's cell area), which leaves
# 1.4 points for the spread of repair between layouts.
#
# The die adds 60 um for the core ring, 180 um of pad cells and 140 um for bond pads and
# seal ring on each side: 2,240 + 2 x 380 = 3,000 um. The pads alone need 2,640 um (25 on
# the east side at 80 um, with the corners), so the die is core-limited.
# A grade whose cells need more core sets its own size, and a margin that keeps the die.
# A derivative on a die of its own sets the margin too.
if {![info exists grade_core_size]} {
    set core_size 2240.0
    set core_margin 60.0
} elseif {![info exists grade_core_margin]} {
    set core_size $grade_core_size
    set core_margin [expr {60.0 - ($grade_core_size - 2240.0) / 2.0}]
} else {
    set core_size $grade_core_size
    set core_margin $grade_core_margin
}
set pad_depth 180.0
set pad_offset 140.0
set core_offset [expr {$pad_offset + $pad_depth + $core_margin}]
set die_size [expr {$core_size + 2 * $core_offset}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_offset $core_offset [expr {$core_offset + $core_size}] [expr {$core_offset + $core_size}]]

# tracks
# Metal1 to Metal5 tracks follow the cell grid: 0.48 um sites across, 0.42 um (a ninth of a row) up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Pads sit at the middle of equal shares of their side, on whole microns.
set side_start [expr {$pad_offset + $pad_depth}]
set side_length [expr {$die_size - 2 * $side_start}]
foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
    set count [llength $pad_order($side)]
    set share [expr {$side_length / $count}]
    set index 0
    foreach pad $pad_order($side) {
        set location [expr {round($side_start + ($index + 0.5) * $share - 40.0)}]
        place_pad -row $row -location $location $pad
        incr index
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Each pad gets a 70 um bond pad outside it.
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells u_pad_*]
remove_io_rows

# Bond pads come with the chip's ports on TopMetal2. Move each port down to Metal5 of its
# bond pads, because no signal net may reach above Metal5.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "bondpad_70x70"} continue
        set box [[$iterm getInst] getBBox]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
    }
}

# SRAM rows
# Rows A to F run from north to south, each with a west and an east strip. R0 puts an
# SRAM's pins on its south edge and MX on its north edge, so each pair of rows faces
# across a channel: A with B, C with D, E with F. The east strip of row A is left to logic.
set sram_rows {
    A outline_store {}            R0
    B bank_0        bank_1        MX
    C bank_2        bank_3        R0
    D bank_4        bank_5        MX
    E bank_6        bank_7        R0
    F line_buffer_0 line_buffer_1 MX
}

# The 520 um of height and 410 um of width that the core has over the SRAMs' least needs
# are shared as in the plan: channels of 190 um, a south band of 90 um and a north band of
# the rest (about 310 um), and a spine of 190 um and two side bands of about 200 um each.
set south_band 90.0
set channel 190.0
set halo 20.0
set spine 190.0

# A derivative with taller coverage banks shares its core anew.
foreach setting {south_band channel spine} {
    if {[info exists grade_$setting]} {
        set $setting [set grade_$setting]
    }
}

# Find each SRAM by its master and name it by the unit that holds it. Netlist names
# escape the brackets of generate blocks.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        dict set srams bank_$index $inst
    } elseif {[regexp {g_line_buffer\\?\[(\d+)\\?\]} $name -> index]} {
        dict set srams line_buffer_$index $inst
    } elseif {[regexp {u_outline_store} $name]} {
        dict set srams outline_store $inst
    } else {
        error "SRAM $name belongs to no row"
    }
}
if {[dict size $srams] != 11} {
    error "found [dict size $srams] SRAMs, expected 11"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]

# The columns stand apart by the spine and both halos, centred on the core, on the site grid.
set middle [expr {($core_left + $core_right) / 2.0}]
set west_x [expr {$core_left + floor(($middle - $spine / 2.0 - $halo - $sram_width - $core_left) / $site_width) * $site_width}]
set east_x [expr {$core_left + ceil(($middle + $spine / 2.0 + $halo + $east_column_shift - $core_left) / $site_width) * $site_width}]

# Stack the rows from the south band up, each on the row grid. Above an MX row comes a
# channel, above an R0 row the two halos of rows that stand back to back. The north band
# keeps what is left. A row is as tall as its tallest SRAM.
set bottom [expr {$core_bottom + $south_band + $halo}]
set placed {}
foreach entry [lreverse [lmap {row west east orientation} $sram_rows {list $west $east $orientation}]] {
    lassign $entry west east orientation
    set y [expr {$core_bottom + ceil(($bottom - $core_bottom) / $row_height) * $row_height}]
    set sram_height 0.0
    foreach {key x} [list $west $west_x $east $east_x] {
        if {$key eq ""} continue
        set inst [dict get $srams $key]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        lappend placed $inst $orientation
        set sram_height [expr {max($sram_height, [[$inst getMaster] getHeight] / double($dbu))}]
    }
    if {$orientation eq "MX"} {
        set bottom [expr {$y + $sram_height + $channel}]
    } else {
        set bottom [expr {$y + $sram_height + 2 * $halo}]
    }
}

# halos
# Blockages keep cells 20 um off the pinless edges. The pin edge takes none, so that the
# wrapper registers can sit right at the pins.
foreach {inst orientation} $placed {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - $halo}]
    set right [expr {[$box xMax] / double($dbu) + $halo}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$orientation eq "R0"} {
        set top [expr {$top + $halo}]
    } else {
        set bottom [expr {$bottom - $halo}]
    }
    create_blockage -region [list $left $bottom $right $top]
}

cut_rows

# pin edge ends
# A bank's read and write buses leave along its whole pin edge and gather where the edge
# ends, at the spine or a side band, and wires that round the bank's corner join them
# there. A grade can hold the cell density down in a box at each end of each pin edge:
# along the edge and out past its end, into the channel and down the bank's side.
if {[info exists grade_pin_end_density]} {
    lassign $grade_pin_end_box along out channel side
    foreach {inst orientation} $placed {
        set box [$inst getBBox]
        if {$orientation eq "R0"} {
            set edge [expr {[$box yMin] / double($dbu)}]
            set bottom [expr {$edge - $channel}]
            set top [expr {$edge + $side}]
        } else {
            set edge [expr {[$box yMax] / double($dbu)}]
            set bottom [expr {$edge - $side}]
            set top [expr {$edge + $channel}]
        }
        set west [expr {[$box xMin] / double($dbu)}]
        set east [expr {[$box xMax] / double($dbu)}]
        foreach {left right} [list [expr {$west - $out}] [expr {$west + $along}] [expr {$east - $along}] [expr {$east + $out}]] {
            create_blockage -region [list [expr {max($left, $core_left)}] $bottom [expr {min($right, $core_right)}] $top] \
                -max_density $grade_pin_end_density
        }
    }
}

# Pads and SRAMs keep their cells and places from here on.
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isBlock]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [$inst getName]
    }
}

save_stage floorplan
