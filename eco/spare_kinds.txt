# Spare cell kinds of release 1.4, for synthesis with SPARE_KINDS_ONLY
INVx1_ASAP7_75t_R
INVx2_ASAP7_75t_R
BUFx2_ASAP7_75t_R
BUFx4_ASAP7_75t_R
HB1xp67_ASAP7_75t_R
HB4xp67_ASAP7_75t_R
NAND2x1_ASAP7_75t_R
NOR2x1_ASAP7_75t_R
AOI21x1_ASAP7_75t_R
OAI21x1_ASAP7_75t_R
AOI22x1_ASAP7_75t_R
OAI22x1_ASAP7_75t_R
AO21x1_ASAP7_75t_R
AO22x1_ASAP7_75t_R
XOR2x2_ASAP7_75t_R
XNOR2x2_ASAP7_75t_R
TIEHIx1_ASAP7_75t_R
TIELOx1_ASAP7_75t_R
# The floorplan swaps DFFHQN for the scan flop SDFH, the spare flop.
DFFHQNx1_ASAP7_75t_L
# No spare kind: the reset synchronizers need the asynchronous-clear flop,
# which synthesis cannot build from the kinds above.
DFFASRHQNx1_ASAP7_75t_L
