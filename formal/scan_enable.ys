# The generator's scan enable is low in every state while test_mode is low.
# The functional and capture constraints take the setup checks off the scan
# ports' paths on this property. The scan_enable output drives every bank's
# scan_en pin and the top's enable tree directly.
read_verilog rtl/slc_clock_gate.v rtl/slc_test_clock.v
hierarchy -top slc_test_clock
proc
flatten
opt_clean
sat -seq 1 -ignore_unknown_cells -set test_mode 0 -prove scan_enable 0 -show-inputs -verify
