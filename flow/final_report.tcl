# MESH LAYERS
# The platform gives M8 and M9 no resistance, so the drop analysis of the final
# report stops (PSM-0021) on the block's mesh. The values are those of the
# platform's extraction rules at minimum width, in ohm per um.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
