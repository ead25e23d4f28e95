# ==============================================================================
# pins.tcl    pins by edge of the L
# ==============================================================================

# West edge: the sample stream, beside the logic band where the lanes sit.
# North edge of the west leg: the tone link, toward the notch. The notch's two
# inner edges: the tap link, from its corner outward. South edge: the register
# bus with the bus clock phase, core_clk and the core and register-bus test
# pins in the street west of the solver store; ddc_clk under the channel
# between the first two south-row memories, where its trunk starts north to
# the middle of the lanes band, and its reset and chains at the south-west
# corner.

source $::env(CAL_FLOW_SCRIPTS)/arrangement.tcl

set fp_die [[$fp_block getDieAreaPolygon] getPoints]
set die_xs {}
set die_ys {}
for {set i 0} {$i < [$fp_die size]} {incr i} {
    lappend die_xs [expr {[[$fp_die get $i] getX] / double($fp_dbu)}]
    lappend die_ys [expr {[[$fp_die get $i] getY] / double($fp_dbu)}]
}
set die_x1 [tcl::mathfunc::max {*}$die_xs]
set die_y1 [tcl::mathfunc::max {*}$die_ys]
set die_nx [expr {$core_nx + ($die_x1 - $core_x1)}]
set die_ny [expr {$core_ny + ($die_y1 - $core_y1)}]

set depth 1.0

proc port_list {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {![llength $found]} { error "pins: no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

# Pins go along one edge from a start point, at a pitch that is a whole
# number of routing tracks. Edge: west, north, south (outer edges) or
# notch_west, notch_south (the notch's inner edges, facing east and north).
proc place_row {names edge start stop} {
    upvar depth depth die_x1 die_x1 die_y1 die_y1 die_nx die_nx die_ny die_ny
    set count [llength $names]
    set vertical [expr {$edge in {west notch_west}}]
    set layer [expr {$vertical ? "met3" : "met2"}]
    set track [expr {$vertical ? 0.68 : 0.46}]
    set offset [expr {$vertical ? 0.34 : 0.23}]
    set pitch [expr {max(1, floor(abs($stop - $start) / max(1, $count) / $track)) * $track}]
    set step [expr {$stop >= $start ? $pitch : -$pitch}]
    set along [expr {round(($start - $offset) / $track) * $track + $offset}]
    set size [expr {$vertical ? [list $depth 0.30] : [list 0.14 $depth]}]
    foreach name $names {
        switch $edge {
            west        { set location [list [expr {$depth / 2}] $along] }
            notch_west  { set location [list [expr {$die_nx - $depth / 2}] $along] }
            north       { set location [list $along [expr {$die_y1 - $depth / 2}]] }
            south       { set location [list $along [expr {$depth / 2}]] }
            notch_south { set location [list $along [expr {$die_ny - $depth / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set along [expr {$along + $step}]
    }
}

# Sample stream, west edge beside the logic band
set stream [port_list {s_axis_tvalid s_axis_tuser[*] s_axis_tdata[*] s_axis_tready}]
place_row $stream west [expr {$band_y0 + 10}] [expr {$band_y1 - 10}]

# Tone link, north edge of the west leg, from the notch westward
set tone [port_list {tone_valid tone_ready tone_data[*]}]
place_row $tone north [expr {$core_nx - 40}] [expr {$core_nx - 40 - 4 * [llength $tone]}]

# Tap link, both inner edges of the notch, from its corner outward. The west
# inner edge faces only the channel beside the coefficient store, so it takes
# the handshake and the address; the data faces the band from the south one.
set tap_control [port_list {tap_valid tap_ready tap_addr[*]}]
set tap_data [port_list {tap_data[*]}]
place_row $tap_control notch_west [expr {$die_ny + 10}] [expr {$die_ny + 10 + 4 * [llength $tap_control]}]
place_row $tap_data notch_south [expr {$die_nx + 10}] [expr {$die_nx + 10 + 4 * [llength $tap_data]}]

# South edge, street: core_clk first, under the notch side of the street
set street [port_list {core_clk core_rst_n axil_rst_n test_mode scan_en
                       scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[7]
                       scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[7]
                       axil_phase s_axil_*}]
place_row $street south [expr {$street_x0 + 10}] [expr {$street_x1 - 10}]

# South edge, below the first south-row channel: ddc_clk. The lanes spread
# over the whole band, so a trunk from its middle reaches both ends within
# the gate window, where one from the corner reached the east end 0.5 ns late.
lassign [dict get $placement [lindex [dict get $row_names south] 0]] first_x first_y first_orient first_width
place_row [list ddc_clk] south [expr {$first_x + $first_width + $side_channel / 2.0}] \
    [expr {$first_x + $first_width + $side_channel / 2.0 + 4}]

# South edge, south-west corner: the ddc_clk reset and chains
set ddc_side [port_list {ddc_rst_n scan_in[4] scan_in[5] scan_in[6]
                         scan_out[4] scan_out[5] scan_out[6]}]
place_row $ddc_side south [expr {$core_x0 + 5}] [expr {$core_x0 + 5 + 4 * [llength $ddc_side]}]
