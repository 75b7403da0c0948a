# DIE PLAN
# Lengths in um. Heights and y origins are multiples of 2.16, widths and x origins of 0.432.
export LEAF_HEIGHT = 153.36
export SPINE_HEIGHT = 118.8
export LEAF_Y = 8.64
export SPINE_Y = 43.2
export DIE_HEIGHT = 177.12
export WEST_STRIP = 10.368
export EAST_STRIP = 4.32
export CHANNEL = 11.664
