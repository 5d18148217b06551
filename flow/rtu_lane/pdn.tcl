# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails and straps
# the M6 straps are the partition's supply pins, which the top reaches from M7
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# their supply pins run on M4, under the M5 straps. a register file is 8.36 um wide, so the core's straps,
# 5.4 um apart, cross it once or twice: fed by one pair, the traversal state's file dropped 1.161% against
# the lane's 1% (Third release build). at the fixed outline two pairs cross each register file.
# straps of the macros' own at a quarter of the pitch cut the core's straps at each macro's keep-out, and a
# clock buffer on the first row above the ray records then dropped 1.169% (Fourth release build)
define_pdn_grid -name macros -macro -cells $macros -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
