# 7x7 macro
# The base's settings, but for the output unit, which is kept beside the
# m_axis pins on the east edge.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
export OUTPUT_REGION = 222.0 70.0 262.8 150.0
