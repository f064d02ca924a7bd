# hand-off views of the derivative
# The 7x7 macro's view rules run on the derivative's routed layout after its
# ECO round, checked against its sign-off report at 740.7 ps, the one point
# it is signed off at. The power runs take the copy's bench with the
# derivative's cases. The views are written under the module's name into
# the work folder and handed off in build/skd5/views as skd5_top.
SKD5_VIEWS_DIR := $(SKD5_DIR)/views
SKD5_VIEWS_LAYOUT ?= $(SKD5_RESULTS)
SKD5_VIEWS_REPORT ?= $(BUILD)/signoff/skd5/report.json
SKD5_KEEPOUT_SIZE = $(shell sed -n 's/^export KEEPOUT_SIZE *= *//p' flow/skd5_config.mk 2> /dev/null)

# The derivative is compared neither with release 1.0's abstract, whose
# outline differs, nor with release 1.1's clock arrivals, whose band belongs
# to the 7x7 macro. Its keep-out is the flow's box of KEEPOUT_SIZE at the
# die's south-east corner.
SKD5_VIEWS = $(MAKE) --no-print-directory VIEWS_MACRO=skd5_top VIEWS_HANDOFF=$(SKD5_VIEWS_DIR) \
  VIEWS_DIR=$(SKD5_VIEWS_DIR)/work/skd_top VIEWS_WORK=$(SKD5_VIEWS_DIR)/work \
  VIEWS_LAYOUT=$(SKD5_VIEWS_LAYOUT) VIEWS_REPORT=$(SKD5_VIEWS_REPORT) VIEWS_SPEED= VIEWS_SPEED_REPORT= \
  VIEWS_PERIOD_NS=$(shell python3 -c 'print($(SKD5_PERIOD_PS) / 1000)') VIEWS_KEEPOUT_SIZE="$(SKD5_KEEPOUT_SIZE)" \
  VIEWS_REFERENCE_LEF= VIEWS_REFERENCE_KEEPOUT= VIEWS_ARRIVALS= \
  VIEWS_BENCH_DEFINES='CASE_FOLDER=\"$(SKD5_CASES)\"'

.PHONY: skd5-views skd5-check-views-fails

skd5-views: $(SKD5_DESIGN)
	$(if $(SKD5_KEEPOUT_SIZE),,$(error flow/skd5_config.mk sets no KEEPOUT_SIZE))
	$(SKD5_VIEWS) derivative-views

# the damaged copies that the derivative's views check must fail
skd5-check-views-fails: $(SKD5_DESIGN)
	$(if $(SKD5_KEEPOUT_SIZE),,$(error flow/skd5_config.mk sets no KEEPOUT_SIZE))
	$(SKD5_VIEWS) derivative-views-fails
