# M8 AND M9 RESISTANCE
# Values of the extraction rules, in ohm per square, since the platform gives these layers none.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
