# Wire RC from the seven-metal extraction

# Written by flow/scripts/correlate_rc.py (run r24 on r22's databases).
# Each layer value is the platform's times the ratio of extracted to
# estimated RC, both fitted by least squares on the global-route length per
# layer of 39,596 routed signal nets, so that the ratio also carries
# the detours and vias that the detailed route adds on the layer. M1 carries
# no signal wire and keeps the platform's value, as do the vias, whose
# resistance the extraction rules share.
set_layer_rc -layer M2 -resistance 3.72816E-02 -capacitance 1.47637E-01
set_layer_rc -layer M3 -resistance 3.55100E-02 -capacitance 1.63648E-01
set_layer_rc -layer M4 -resistance 2.23199E-02 -capacitance 2.06141E-01
set_layer_rc -layer M5 -resistance 1.91308E-02 -capacitance 1.90579E-01
set_layer_rc -layer M6 -resistance 1.15845E-02 -capacitance 1.85373E-01
set_layer_rc -layer M7 -resistance 1.24894E-02 -capacitance 1.98287E-01

# The placement wire is the platform's times the extracted over
# estimated totals of the same nets (C 1.135, R 1.102). The
# clock tree stages take the mean of M5 and M6 through set_wire_rc -clock -layers.
set_wire_rc -signal -resistance 3.56112E-02 -capacitance 1.96722E-01
