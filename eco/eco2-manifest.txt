# Lines of the hand-off manifest: the release and the speed grades that this one layout serves.
release	2.1
grade	1.25 GHz: clk 800 ps, izumo_mdet.func.sdc and izumo_mdet.shift.sdc, sign-off configuration izumo_mdet_1g25_eco2
grade	1.0625 GHz: clk 941 ps, izumo_mdet_1g0625.func.sdc and izumo_mdet_1g0625.shift.sdc, sign-off configuration izumo_mdet_eco2
