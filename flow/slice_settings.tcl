# Floorplan, grid, routing and scan settings of dbt_slice, in um. The top
# reads them through flow/core_settings.tcl; nothing here depends on the
# top, so a change to the top leaves the slice's stages as they are.

# Floorplan

# The strip pitch fixes the length of the block. It was settled at the
# first synthesis so that the slice meets the utilisation target and the
# block comes out near 6:1. Two 512x64 SRAMs side by side need 53 um.
set strip_pitch 69.6
set channel_width 20.0
set slice_width [expr {32 * $strip_pitch - $channel_width}]

# The slice height follows from the cell area, which is measured at the
# floorplan (ABC buffers removed, every flop counted at its scan twin's
# area) and recorded here. The tree and the repairs add 15 to 20% on this
# kit, so we allow 18%:
#   slice_height = (slice_cell_area * 1.18 + 4 * sram_area) / (0.53 * slice_width)
# rounded up to whole rows.
set slice_cell_area 657900.0
set growth 0.18
set utilisation_target 0.53
set sram_area [expr {784.48 * 191.34}]
set row_height 3.78
set site_width 0.48
set slice_height [expr {$row_height * ceil(($slice_cell_area * (1 + $growth) + 4 * $sram_area) / ($utilisation_target * $slice_width) / $row_height)}]

# slice interior
set pin_corridor 25.0
set macro_keepout 5.0
set side_gap_share 0.25

# Pins

# Sample bits of a strip sit around its centre, alternating Metal2 and
# Metal4, and the south pins alternate the same two layers.
set sample_pin_step 1.44
set south_pin_step 0.96
set edge_pin_step 1.26
set pin_length 1.0

# Power grid

# The slice's TopMetal1 straps are its supply pins, and the top's band
# straps line up with them under every slice. A slice's slot is 32 strip
# pitches wide, so a strap pitch of two strip pitches keeps them aligned.
set tm1_strap_width 6.0
set tm1_strap_pitch [expr {2 * $strip_pitch}]

# Placement

# Synthesis gives every constant input its own tie cell (828 in the slice).
# After detailed placement, ties of one kind within this distance share one
# cell, up to this many loads. Nothing moves, so the tree sees the same sinks.
set tie_share_radius 30.0
set tie_share_fanout 8

# Routing

# Signals stay on Metal1 to Metal5. Metal2 and Metal3 get most of the
# derating because crowding them slowed detailed routing on this kit.
set signal_layers Metal2-Metal5
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Constraints

# Inputs that a set_max_delay bounds instead of an input delay, by design
set asynchronous_inputs {
  dbt_slice {}
}

# Scan

# Scan port bits of the chains on each clock, by design
set scan_chains {
  dbt_slice {clk_core {0 1 2 3}}
}
