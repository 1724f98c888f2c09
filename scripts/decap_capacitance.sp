sg13g2_decap_8 capacitance between VDD and VSS at 1.2 V
* ============================================================================
* decap_capacitance.sp
* Decap cell capacitance at the typical corner
* ============================================================================
*
* PDK=ihp-sg13g2 ngspice -b scripts/decap_capacitance.sp, with the kit's
* .spiceinit beside it. The devices are those of the cell's CDL view.

.lib cornerMOSlv.lib mos_tt

* Cell devices
XN1 0   vdd 0   0   sg13_lv_nmos w=0.84u l=1u ng=2
XP1 vdd 0   vdd vdd sg13_lv_pmos w=2u    l=1u ng=2

V1 vdd 0 DC 1.2 AC 1

.control
ac lin 1 1e6 1e6
let capacitance = imag(-i(V1)) / (2 * 3.14159265 * 1e6)
print capacitance
.endc
.end
