# A bad input of the clock slew check's extraction (make check-cases): an RC file that
# sets wire figures alone and no via resistance.
set_layer_rc -layer M2 -resistance 5.0E-02 -capacitance 2.0E-01
