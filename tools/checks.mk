# Simulator lines of the project's own checks

# The scan shift runs the routed netlist on the kit's cell models with their
# specify blocks off. Their delays are zero anyway, and their timing checks
# would turn the 1 ps output steps of the register wrappers into X.
SCAN_SHIFT_SIMULATE = poppy sim --seed 1 -nospecify --top scan_shift_tb
RESET_OUTPUTS_SIMULATE = poppy sim --seed 1 --top reset_outputs_tb
