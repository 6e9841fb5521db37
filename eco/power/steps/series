sum_gate.patch
estimate_gate.patch
half_gate.patch
difference_gate.patch
