SDFHx1_ASAP7_75t_L capture edge at SS, 0.63 V, 100 C: clock-to-QN against the data-to-clock offset

* KIT
* kit.inc stands beside the run's copy of this deck. It includes the kit's slow transistor models
* and a run-time copy of the cell's extracted netlist.
.include kit.inc

* CORNER
.temp 100
.param supply = 0.63

* STIMULUS
* offset is the time of D at 50% less that of the capture edge at 50%. Slews are 10 to 90%.
.param offset = -20p
.param data_rising = 1
.param clock_slew = 30p
.param data_slew = 20p
.param clock_ramp = {clock_slew / 0.8}
.param data_ramp = {data_slew / 0.8}
.param capture_edge = {180p + clock_ramp / 2}
.param data_start = {capture_edge + offset - data_ramp / 2}
.param data_old = {supply * (1 - data_rising)}
.param data_new = {supply * data_rising}

vdd vdd 0 {supply}
vss vss 0 0
vse se 0 0
vsi si 0 0

* The first pulse loads the old value into both latches, so the slave starts from a defined state.
vclk clk 0 pwl(0 0 10p 0 {10p + clock_ramp} {supply} 90p {supply} {90p + clock_ramp} 0
+ 180p 0 {180p + clock_ramp} {supply})
vd d 0 pwl(0 {data_old} {data_start} {data_old} {data_start + data_ramp} {data_new})

* DEVICE AND LOAD
* The load is the D pin of a second SDFHx1_ASAP7_75t_L (0.533 fF at SS) and 3 um of signal wire
* at 0.173 fF/um.
xflop vss vdd clk se d si qn SDFHx1_ASAP7_75t_L
cload qn 0 1.052f

* ANALYSIS
.options reltol = 1e-6 vntol = 1e-9
.tran 0.05p 650p 0 0.25p

.meas tran clock_edge when v(clk) = {supply / 2} rise = 2
.meas tran output_edge when v(qn) = {supply / 2} cross = last
.meas tran output_end find v(qn) at = 650p

.end
