# Per-net routing layers in laypnr, sourced by the route and ECO scripts

# Layer range of each net in a list of dbNet objects
# The routers keep to it apart from the ways into pins, and nets behind buffers that a
# repair inserts later take it over. The range is stored with the database.
proc net_layers_set {nets range} {
  set_net_routing -layers $range $nets
}

# Nets of the design that carry a layer range
proc net_layers_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbIntProperty_find $net lp_layers] ne "NULL"} {
      incr count
    }
  }
  return $count
}
