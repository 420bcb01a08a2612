# Power grid

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid with M1 and M2 rails and M5 and M6 straps as in the platform
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps and the M8 and M9 mesh, which carries power only. Run r06 dropped 4.22% at
# the copy queue's register files with M8 and M9 at a 21.6 um pitch, and M9 reads 0.4 ohm
# a square in sign-off. The 10.8 um pitch halves the mesh's lateral resistance and puts a
# strap of each rail under every 16 um bump pad. Run r08 at that pitch still dropped 2.51%
# on VDD at the same register files, so the straps are 2.0 um wide, the layers' widest
# (MAXWIDTH in the technology LEF), against 1.6 before.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 10.8 -offset 5.0

# Vias between the layers. The M6-M7 and M8-M9 cut pitches keep pdngen's via arrays
# within the deck's cut spacing, which its default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids joining the macros' M4 supply pins to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}
