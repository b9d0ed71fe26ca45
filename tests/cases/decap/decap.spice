* sg13g2 decap cell capacitance at typical, 1.2 V
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.param vdd=1.2
X8 vdd8 0 sg13g2_decap_8
X4 vdd4 0 sg13g2_decap_4
V8 vdd8 0 dc {vdd} ac 1
V4 vdd4 0 dc {vdd} ac 1
.control
ac lin 1 106meg 106meg
let c8 = -imag(i(V8)) / (2 * pi * 106e6)
let c4 = -imag(i(V4)) / (2 * pi * 106e6)
print c8 c4
.endc
.end
