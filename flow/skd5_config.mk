# 5x5 derivative
# The 7x7 macro's settings, but for the outline, the keep-out, the spare
# clusters and the clock trim.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# The outline is frozen: the 3:2 die of 628 rows whose core the derivative's
# frozen netlist fills to 62% at the start of placement. The keep-out is the
# box that the SoC holds for release 1.0 at the die's south-east corner, so it
# is given by size and not derived from the die.
export DIE_AREA = 0 0 254.340 169.560
export CORE_AREA = 2.052 2.160 252.288 166.320
export KEEPOUT_SIZE = 55.026 46.440

# spare clusters, generated from the derivative's floorplan
export SPARE_TABLE = $(FLOW_DIR)/skd5_spare_clusters.tsv
