source [file join [file dirname [info script]] clock_trunk.tcl]

# track reserve of the upper layers
# The platform holds a quarter of every layer's tracks back for detailed routing. M5 and M6 carry little
# besides the trunk and the supply straps, so a tenth is enough there, which clears the last gcell
# overflow at the pin edge of the line buffers.
set_global_routing_layer_adjustment M5-M6 0.10
