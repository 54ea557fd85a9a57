# Policy power grid, M1 to M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over logic and SRAMs, M6 straps that the top joins from M7. The M5
# pitch is an eighth of a bank pair, with the straps in the middle of each pitch, so that
# none lands on the seam between two banks that stand back to back, where it could not
# reach the M4 supply bars of either. The M6 straps have the pitch of the top's M6 straps
# over the lanes, because M6 is the one layer that crosses both macro rows and the nets
# along the die need its tracks.
set pitch [expr {$::env(POLICY_WIDTH) / 32}]
define_pdn_grid -name policy -voltage_domains CORE -pins M6
add_pdn_stripe -grid policy -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid policy -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid policy -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
  -offset [expr {$pitch / 2 - 0.156}]
add_pdn_stripe -grid policy -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.2
add_pdn_connect -grid policy -layers {M1 M2}
add_pdn_connect -grid policy -layers {M2 M5}
add_pdn_connect -grid policy -layers {M5 M6}

# list and header banks, whose supply pins are M4 bars across their width
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -orient {R0 R180 MX MY} -halo $::env(SRAM_HALO)
add_pdn_connect -grid sram -layers {M4 M5}
