read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EDITED_DEF)
set block [ord::get_db_block]
set_thread_count $::env(LAYOUT_THREADS)

set channel [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel

# Every other net is held as special wiring with exactly its shapes, so that the router sees it as fixed metal and
# neither rips it up nor moves it. Only the changed nets are left as ordinary nets, and they have no wire yet.
set held 0
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {[$net getName] in $changed} {
    error "[$net getName] is to be routed but still has its wire"
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "block id: $held nets held with $shapes shapes"

set_global_routing_layer_adjustment $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) 0.25
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ROUTE_DRC) -verbose 1

set violations 0
if {[file exists $::env(ROUTE_DRC)]} {
  set channel [open $::env(ROUTE_DRC)]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "block id: router left $violations violations"
write_def $::env(ROUTED_DEF)
