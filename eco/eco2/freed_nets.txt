net2866
u_conditioning.quad_low\[17\]
u_conditioning.quad_low\[19\]
_08836_
harmonics.u_harmonic_estimate.product\[0\]\[11\]
net1607
u_conditioning.sine_gain_high\[6\]
u_conditioning.sine_gain_low\[19\]
_01166_
_02309_
_02341_
_02444_
_02445_
harmonics.u_lms.coefficient\[2\]\[14\]
net1374
net3266
harmonics.u_lms.coefficient\[2\]\[13\]
net295
net5150
_03615_
_04590_
_10191_
net1320
u_observer.observer_angle\[29\]
_17283_
_17302_
_17305_
net8615
_00957_
_02479_
_02480_
harmonics.u_lms.coefficient\[2\]\[0\]
