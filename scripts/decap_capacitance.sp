sg13g2_decap_8 and sg13g2_decap_4 capacitance between VDD and VSS at 1.2 V
* ============================================================================
* decap_capacitance.sp
* Decap cell capacitance at the typical corner
* ============================================================================
*
* PDK=ihp-sg13g2 ngspice -b scripts/decap_capacitance.sp, with the kit's
* .spiceinit beside it. The devices are those of the cells' CDL views.

.lib cornerMOSlv.lib mos_tt

* sg13g2_decap_8
XN8 0    vdd8 0    0    sg13_lv_nmos w=0.84u l=1u ng=2
XP8 vdd8 0    vdd8 vdd8 sg13_lv_pmos w=2u    l=1u ng=2

* sg13g2_decap_4
XN4 0    vdd4 0    0    sg13_lv_nmos w=0.42u l=1u ng=1
XP4 vdd4 0    vdd4 vdd4 sg13_lv_pmos w=1u    l=1u ng=1

V8 vdd8 0 DC 1.2 AC 1
V4 vdd4 0 DC 1.2 AC 1

.control
ac lin 1 1e6 1e6
let decap_8 = imag(-i(V8)) / (2 * 3.14159265 * 1e6)
let decap_4 = imag(-i(V4)) / (2 * 3.14159265 * 1e6)
print decap_8 decap_4
.endc
.end
