# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under the rows, and M9 straps over the whole core with via stacks down to the rails,
# so M3 to M7 carry no supply wire. The M9 straps are the supply pins of the block. Each net has a strap
# every 7.02 um, so that each one crosses even the 8.36 um wide memories.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_pitch $::env(STRAP_PITCH)
set strap_offset $::env(STRAP_OFFSET)
set strap_width $::env(STRAP_WIDTH)
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# Four cuts across each strap, 0.144 um apart, make the stack's M5 pad 0.456 um wide. The rule deck wants M5
# no wider than 0.48 um and an odd multiple of its 24 nm width (M5.W.2, M5.W.3). Along the strap the cuts
# keep the 0.114 um pitch, so that the three rows of the M8 mesh's V8 cuts have their middle row on the
# stack's own cut; every grid uses the same pitch, so their cuts fall on each other where they meet.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.144 0.114}

# M8 straps joined to the M9 straps. Each is 0.32 um wide and centred on a rail of its own net, with a pitch
# of 44 rows, because a wider one would cover rails of the other net and cut their stacks to M9.
# Rails of VDD lie an odd number of rows above the core's lower edge, those of VSS an even number.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.32 -spacing 5.35 -pitch 11.88 -offset 2.97 -starts_with POWER
add_pdn_stripe -grid mesh -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.144 0.114}

# memories: their M4 supply bars reach the M9 straps above them by via stacks
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
  -orient {R0 MX MY R180} -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.144 0.114}
