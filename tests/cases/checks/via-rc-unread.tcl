# A bad input of the clock slew check's extraction (make check-cases): an RC file whose
# via line gives its resistance in a form that the extraction does not read.
set_layer_rc -via V1 -res 1.5E-02
