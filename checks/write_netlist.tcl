read_db $::env(DB)

# taps, fill and decaps have no function and no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
