CHECKS_WORK := $(abspath build/checks)
CHECKS_ODB ?= $(abspath $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb))
CHECKS_OPENROAD = timeout 600 openroad -no_init -threads 1 -exit

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad check-slvt check-slvt-bad check-copy-every

# SCAN SHIFT
check-scan:
	SCAN_WORK=$(CHECKS_WORK)/scan scripts/scan_shift.sh $(CHECKS_ODB)

# The check must fail on a copy of the database in which tests/cases/scan_bad.tcl takes
# flop 150 out of chain 3, and name that chain.
check-scan-bad:
	mkdir -p $(CHECKS_WORK)/scan_bad
	SCAN_GOOD=$(CHECKS_ODB) SCAN_BAD=$(CHECKS_WORK)/scan_bad \
	  $(CHECKS_OPENROAD) tests/cases/scan_bad.tcl > $(CHECKS_WORK)/scan_bad/recipe.log 2>&1
	if SCAN_WORK=$(CHECKS_WORK)/scan_bad/work scripts/scan_shift.sh $(CHECKS_WORK)/scan_bad/$(notdir $(CHECKS_ODB)) \
	  > $(CHECKS_WORK)/scan_bad/check.log 2>&1; then \
	  echo "scan_shift passed a broken chain"; exit 1; fi
	grep -q '^SCAN FAIL chain 3: ' $(CHECKS_WORK)/scan_bad/check.log || \
	  { echo "scan_shift missed the break in chain 3:"; cat $(CHECKS_WORK)/scan_bad/check.log; exit 1; }
	@echo "scan_shift failed the broken chain as it should:"
	@cat $(CHECKS_WORK)/scan_bad/check.log

# FOUR-STATE RESET
check-reset-x:
	RESETX_WORK=$(CHECKS_WORK)/reset_x scripts/reset_xcheck.sh $(abspath rtl)

# The check must fail on a copy of the RTL in which tests/cases/reset_x_bad.sed takes the
# reset off the s_axil_bvalid flop, and name that output.
check-reset-x-bad:
	rm -rf $(CHECKS_WORK)/reset_x_bad
	mkdir -p $(CHECKS_WORK)/reset_x_bad/rtl
	cp rtl/*.sv $(CHECKS_WORK)/reset_x_bad/rtl/
	sed -f tests/cases/reset_x_bad.sed rtl/tenc_regs.sv > $(CHECKS_WORK)/reset_x_bad/rtl/tenc_regs.sv
	if cmp -s rtl/tenc_regs.sv $(CHECKS_WORK)/reset_x_bad/rtl/tenc_regs.sv; then \
	  echo "tests/cases/reset_x_bad.sed no longer changes rtl/tenc_regs.sv"; exit 1; fi
	if RESETX_WORK=$(CHECKS_WORK)/reset_x_bad/work scripts/reset_xcheck.sh $(CHECKS_WORK)/reset_x_bad/rtl \
	  > $(CHECKS_WORK)/reset_x_bad/check.log 2>&1; then \
	  echo "reset_xcheck passed an unreset s_axil_bvalid"; exit 1; fi
	grep -q '^RESETX FAIL .*s_axil_bvalid unknown' $(CHECKS_WORK)/reset_x_bad/check.log || \
	  { echo "reset_xcheck missed the unreset s_axil_bvalid:"; cat $(CHECKS_WORK)/reset_x_bad/check.log; exit 1; }
	@echo "reset_xcheck failed the unreset s_axil_bvalid as it should:"
	@cat $(CHECKS_WORK)/reset_x_bad/check.log

# SLVT SHARE
# $(call slvt_check,DATABASE,LOG) prints the verdict and fails with the check.
slvt_check = SLVT_ODB=$(1) $(CHECKS_OPENROAD) scripts/check_slvt.tcl > $(2) 2>&1; status=$$?; \
  grep -h '^SLVT \(PASS\|FAIL\)' $(2) || { echo "SLVT FAIL no verdict (see $(2))"; status=1; }; \
  test $$status -eq 0

check-slvt:
	@mkdir -p $(CHECKS_WORK)
	@$(call slvt_check,$(CHECKS_ODB),$(CHECKS_WORK)/slvt.log)

# The check must fail on a copy of the database in which tests/cases/slvt_bad.tcl has
# swapped three standard cells in ten to SLVT.
check-slvt-bad:
	mkdir -p $(CHECKS_WORK)/slvt_bad
	SLVT_GOOD=$(CHECKS_ODB) SLVT_BAD=$(CHECKS_WORK)/slvt_bad/$(notdir $(CHECKS_ODB)) \
	  $(CHECKS_OPENROAD) tests/cases/slvt_bad.tcl > $(CHECKS_WORK)/slvt_bad/recipe.log 2>&1
	if ( $(call slvt_check,$(CHECKS_WORK)/slvt_bad/$(notdir $(CHECKS_ODB)),$(CHECKS_WORK)/slvt_bad/slvt.log) ) \
	  > $(CHECKS_WORK)/slvt_bad/check.log; then \
	  echo "check_slvt passed a database with 30% SLVT"; exit 1; fi
	grep -q '^SLVT FAIL [0-9]* of [0-9]* standard cells' $(CHECKS_WORK)/slvt_bad/check.log || \
	  { echo "check_slvt failed for another reason:"; cat $(CHECKS_WORK)/slvt_bad/check.log; exit 1; }
	@echo "check_slvt failed the spoiled database as it should:"
	@cat $(CHECKS_WORK)/slvt_bad/check.log

# COPY-RECTS OF DISTINCT ROWS
# The bench's copy_every run, outside sign-off, since it fails while the index loses a copy.
COPY_EVERY_CPUS ?= 0
COPY_EVERY_SEEDS ?= 1 2 3 4 5 6

check-copy-every:
	COPY_EVERY_WORK=$(CHECKS_WORK)/copy_every COPY_EVERY_CPUS=$(COPY_EVERY_CPUS) COPY_EVERY_SEEDS="$(COPY_EVERY_SEEDS)" \
	  scripts/copy_every.sh
