# Scan shift and flat timing checks

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 3

# Scan-stitched netlists: the final one of each level once it exists, else
# the database of the global placement, where the chains are stitched
SCAN_SLICE_SOURCE ?= $(firstword $(wildcard $(SLICE)/final/rte_slice.v) $(SLICE)/place_global.odb)
SCAN_TOP_SOURCE ?= $(firstword $(wildcard $(TOP)/final/rte_top.v) $(TOP)/place_global.odb)

# Flat timing inputs: both routed levels, their parasitics and the slice views
FLAT_TOP_NETLIST ?= $(TOP)/final/rte_top.v
FLAT_SLICE_NETLIST ?= $(SLICE)/final/rte_slice.v
FLAT_TOP_SPEF ?= $(TOP)/final/rte_top.spef
FLAT_SLICE_SPEF ?= $(SLICE)/final/rte_slice.spef
FLAT_SLICE_LIB_SLOW ?= $(SLICE)/views/rte_slice_SS.lib
FLAT_SLICE_LIB_FAST ?= $(SLICE)/views/rte_slice_FF.lib

# Trial inputs before routing: synthesized netlists and the placed slice's views
FLAT_TRIAL_TOP_NETLIST ?= $(TOP)/synth/rte_top.v
FLAT_TRIAL_SLICE_NETLIST ?= $(SLICE)/synth/rte_slice.v
FLAT_TRIAL_SLICE_LIB_SLOW ?= $(SLICE)/views/rte_slice_SS.lib
FLAT_TRIAL_SLICE_LIB_FAST ?= $(SLICE)/views/rte_slice_FF.lib
FLAT_TRIAL_TOP_SPEF ?=
FLAT_TRIAL_SLICE_SPEF ?=

.PHONY: scan-shift-slice scan-shift-top scan-shift-bad-input flat-timing flat-timing-trial flat-timing-bad-input

# Scan shift through every chain of the slice
scan-shift-slice: $(KIT)
	@mkdir -p $(CHECKS)
	bash scripts/scan_shift.sh --level rte_slice --kit $(KIT) --netlist $(SCAN_SLICE_SOURCE) \
	  --chains $(SLICE)/reports/scan_chains.txt --out $(CHECKS)/scan_shift/rte_slice 2>&1 | tee $(CHECKS)/scan_shift_slice.log

# Scan shift through every chain of the top, the slice chains inside each copy
scan-shift-top: $(KIT)
	@mkdir -p $(CHECKS)
	bash scripts/scan_shift.sh --level rte_top --kit $(KIT) --netlist $(SCAN_TOP_SOURCE) \
	  --chains $(TOP)/reports/scan_chains.txt --slice-netlist $(SCAN_SLICE_SOURCE) \
	  --slice-chains $(SLICE)/reports/scan_chains.txt --out $(CHECKS)/scan_shift/rte_top 2>&1 | tee $(CHECKS)/scan_shift_top.log

# Require the scan shift to fail on chains with a skipped and an open stage
scan-shift-bad-input: $(KIT)
	@mkdir -p $(CHECKS)
	if bash scripts/scan_shift.sh --level scan_case --kit $(KIT) --netlist tests/cases/scan_shift_case.v \
	  --chains tests/cases/scan_shift_case.chains --out $(CHECKS)/scan_shift/case 2>&1 | tee $(CHECKS)/scan_shift_case.log; then \
	  echo "FAIL scan-shift-bad-input: the broken chains passed"; exit 1; \
	fi
	grep -q '^scan_shift: chain 0 length 4 measured 4 .*PASS$$' $(CHECKS)/scan_shift_case.log
	grep -q '^scan_shift: chain 1 length 4 measured 3 .*FAIL$$' $(CHECKS)/scan_shift_case.log
	grep -q '^scan_shift: chain 2 length 4 .* unknown [1-9].*FAIL$$' $(CHECKS)/scan_shift_case.log
	@echo "PASS scan-shift-bad-input: the skipped and the open chain failed, the intact one passed"

# Flat timing of the routed levels against the top's timing from the slice views
flat-timing: $(KIT)
	@mkdir -p $(CHECKS)
	bash scripts/flat_timing.sh --kit $(KIT) --threads $(CHECK_THREADS) \
	  --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --slice-spef $(FLAT_SLICE_SPEF) \
	  --slice-lib-slow $(FLAT_SLICE_LIB_SLOW) --slice-lib-fast $(FLAT_SLICE_LIB_FAST) \
	  --out $(CHECKS)/flat_timing 2>&1 | tee $(CHECKS)/flat_timing.log

# Flat timing trial without parasitics or clock trees, which never stands for the final check
flat-timing-trial: $(KIT)
	@mkdir -p $(CHECKS)
	bash scripts/flat_timing.sh --kit $(KIT) --threads $(CHECK_THREADS) --no-spef --ideal-clocks \
	  --top-netlist $(FLAT_TRIAL_TOP_NETLIST) --slice-netlist $(FLAT_TRIAL_SLICE_NETLIST) \
	  --top-spef "$(FLAT_TRIAL_TOP_SPEF)" --slice-spef "$(FLAT_TRIAL_SLICE_SPEF)" \
	  --slice-lib-slow $(FLAT_TRIAL_SLICE_LIB_SLOW) --slice-lib-fast $(FLAT_TRIAL_SLICE_LIB_FAST) \
	  --out $(CHECKS)/flat_timing_trial 2>&1 | tee $(CHECKS)/flat_timing_trial.log

# Require flat timing to fail on a case without parasitics or block views,
# with an unconstrained output and a period that the paths miss
flat-timing-bad-input: $(KIT)
	@mkdir -p $(CHECKS)
	if bash scripts/flat_timing.sh --kit $(KIT) --threads $(CHECK_THREADS) --top case_top --block case_block \
	  --top-netlist tests/cases/flat_timing_case_top.v --slice-netlist tests/cases/flat_timing_case_block.v \
	  --sdc tests/cases/flat_timing_case.sdc --out $(CHECKS)/flat_timing_case 2>&1 | tee $(CHECKS)/flat_timing_case.log; then \
	  echo "FAIL flat-timing-bad-input: the case passed"; exit 1; \
	fi
	grep -q '^FAIL flat_timing: no SPEF for case_top u_slice0 u_slice1$$' $(CHECKS)/flat_timing_case.log
	grep -q '^FAIL flat_timing: 1 unconstrained endpoints$$' $(CHECKS)/flat_timing_case.log
	grep -q '^FAIL flat_timing: negative setup slack' $(CHECKS)/flat_timing_case.log
	grep -q "^FAIL flat_timing: cannot read '' for read_liberty$$" $(CHECKS)/flat_timing_case.log
	@echo "PASS flat-timing-bad-input: missing SPEF, the unconstrained output, negative slack and the unread view each failed"

# Formal proofs behind the slice's mutant survivors. Each mutant is a patch
# that make applies to a copy of the slice RTL, and every task must end as
# its .sby file expects: PASS for a proof, FAIL for a variant it must catch.
FORMAL := $(abspath $(BUILD))/formal
FORMAL_CHECKS := record_hold bank_grant ack_query
FORMAL_JOBS ?= 2

.PHONY: formal-slice

formal-slice:
	@rm -rf $(FORMAL)
	@mkdir -p $(FORMAL)/mutants
	@for patch in tests/formal/mutants/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  echo "formal-slice: mutant $$name"; \
	  mkdir -p $(FORMAL)/mutants/$$name/rtl; \
	  cp -r rtl/slice $(FORMAL)/mutants/$$name/rtl/; \
	  patch -p1 -s -d $(FORMAL)/mutants/$$name < $$patch || exit 1; \
	done
	@for check in $(FORMAL_CHECKS); do \
	  echo "formal-slice: start $$check"; \
	  start=$$(date +%s); \
	  status=0; \
	  (cd tests/formal && FORMAL_MUTANTS=$(FORMAL)/mutants \
	    sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/$$check $$check.sby) > $(FORMAL)/$$check.log 2>&1 || status=$$?; \
	  grep -E '\] DONE \(' $(FORMAL)/$$check.log | sed 's|.*/formal/||' || true; \
	  if [ $$status -ne 0 ]; then \
	    echo "FAIL formal-slice: $$check, see $(FORMAL)/$$check.log"; \
	    exit 1; \
	  fi; \
	  echo "formal-slice: $$check done in $$(( $$(date +%s) - start )) s"; \
	done
	@echo "PASS formal-slice: every proof holds and every wrong variant fails"
