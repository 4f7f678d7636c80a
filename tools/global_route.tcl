# Before global routing: no crosstalk cures, and clock trunks on the upper layers

# laypnr's repair buffers nets over hardened blocks against crosstalk, which no limit of ours
# asks for; at the top that took 7,447 buffers at global routing and overflowed the routes.
set_signoff_parts -noise_cures 0

# The nets of the tree above its leaves, into clock gates and into partition clock pins, are
# kept to CLOCK_TRUNK_LAYERS with laypnr's set_net_routing; OpenROAD's router has only one
# layer range for all clock nets. Leaf nets keep the flow's clock layers.
set block [ord::get_db_block]
set trunks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set pending [list [$block findNet [get_full_name [get_nets -of_objects $source]]]]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
        set trunk 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[$master isBlock] && ![string match fakeram* [$master getName]]} {
        set trunk 1
      }
    }
    if {$trunk} {
      lappend trunks [$net getName]
    }
  }
}
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $trunks]
utl::info FLW 971 "[llength $trunks] clock trunk nets kept to $::env(CLOCK_TRUNK_LAYERS)"
