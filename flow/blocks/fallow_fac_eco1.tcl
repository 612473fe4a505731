# The three-lane block's ECO build (release 1.4): the block's settings, and
# what differs for the patched copy.
source flow/blocks/fallow_fac.tcl

# FLOORPLAN
set planned_utilization_max 0.627 ;# ECO 4's equalizer plans 62.58% at the die bound (508 rows), over the target's 0.3 points
set routed_utilization_max 0.632  ;# the die bound plans up to 62.6%, and the tree and repairs add up to 0.5%
