# The 7x7 macro's abstract must equal the base's, which the same script
# writes from the base layout into a folder of its own.
BASE_VIEWS_DIR = $(BUILD)/views_base

.PHONY: check-highlight-lef

check-highlight-lef: $(VIEWS_DIR)/skd_top.lef
	$(MAKE) VIEWS_LAYOUT=$(SIGNOFF_LAYOUT) VIEWS_DIR=$(BASE_VIEWS_DIR) $(BASE_VIEWS_DIR)/skd_top.lef
	cmp $(BASE_VIEWS_DIR)/skd_top.lef $(VIEWS_DIR)/skd_top.lef
	echo "the abstract of the 7x7 macro equals the base layout's"

views: check-highlight-lef
