# -----------------------------------------------------------------------------
# antenna_strict.sed  Kit antenna deck with diodes joined by layer
# -----------------------------------------------------------------------------

# No net counts as protected as a whole
s/area(d) > 0.16 ? 1 : 0/0/

# Each layer's ratio reads the diffusion joined up to that layer, and a layer
# on which a diode or driver is already joined adds nothing
s/{ var =>/{ "d" => diode, var =>/
s/area(#{var})/area(d) > 0.16 ? 0 : &/
