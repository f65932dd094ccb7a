# Equivalence proofs of link_steer, rx_pixel_align and link_rate against their earlier versions

SHELL := /bin/bash

FORMAL_DIR ?= build/formal
FORMAL_CORES ?= 12-13
FORMAL_JOBS ?= 2
FORMAL_TIMEOUT ?= 900
FORMAL_SBY = TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) taskset -c $(FORMAL_CORES) sby

STEER_RTL ?= rtl/link_steer.sv
STEER_PROOF ?= $(FORMAL_DIR)/link_steer/proof
STEER_NEGATIVE = $(FORMAL_DIR)/link_steer/negative

# Short set: every lane and every bit under any take, and one bit of each lane
# in the legal range. The full set is the 128 tasks of formal/link_steer/steer_eq.sby.
STEER_TASKS ?= \
  prove_underflow_l0b0 prove_underflow_l1b1 prove_underflow_l2b2 prove_underflow_l3b3 \
  prove_underflow_l0b4 prove_underflow_l1b5 prove_underflow_l2b6 prove_underflow_l3b7 \
  prove_legal_l0b0 prove_legal_l1b2 prove_legal_l2b4 prove_legal_l3b6

.PHONY: proof-steer test-proof-steer proof-pixel-align test-proof-pixel-align \
  proof-link-rate test-proof-link-rate

# A task without a PASS status fails the target, and so does an sby run that
# stopped early or ran over FORMAL_TIMEOUT.
proof-steer:
	formal/link_steer/prepare.sh $(STEER_PROOF) $(STEER_RTL)
	cd $(STEER_PROOF) || exit 1; \
	  start=$$(date +%s); \
	  $(FORMAL_SBY) -j $(FORMAL_JOBS) -f steer_eq.sby $(STEER_TASKS) > steer_eq.log 2>&1; \
	  sby_status=$$?; \
	  failed=0; \
	  for task in $(STEER_TASKS); do \
	    result=$$(cut -d' ' -f1 steer_eq_$$task/status 2>/dev/null); \
	    echo "$$task $${result:-NO_STATUS}"; \
	    [ "$$result" = PASS ] || failed=1; \
	  done > summary.txt; \
	  echo "sby exit $$sby_status after $$(( $$(date +%s) - start )) s on cores $(FORMAL_CORES)" >> summary.txt; \
	  grep -hE "failed assertion" steer_eq_*/logfile.txt >> summary.txt; \
	  cat summary.txt; \
	  if [ $$sby_status -ne 0 ] || [ $$failed -ne 0 ]; then echo "proof-steer: FAIL"; exit 1; fi; \
	  echo "proof-steer: $(words $(STEER_TASKS)) tasks PASS" | tee -a summary.txt

# Each broken copy is rtl/link_steer.sv edited by tests/cases/<case>.sed. The edit must
# change the file and show the fault, and proof-steer must then fail both the bounded
# and the unbounded task of lane 0 bit 0 on a failed assertion.
STEER_EDIT = sed -f tests/cases/$(1).sed rtl/link_steer.sv > $(STEER_NEGATIVE)/$(1).sv \
  && ! cmp -s rtl/link_steer.sv $(STEER_NEGATIVE)/$(1).sv
STEER_BROKEN = $(MAKE) --no-print-directory -f scripts/formal.mk proof-steer \
  STEER_RTL=$(STEER_NEGATIVE)/$(1).sv STEER_PROOF=$(STEER_NEGATIVE)/$(1) \
  STEER_TASKS="bmc_legal_l0b0 prove_legal_l0b0" > $(STEER_NEGATIVE)/$(1).log 2>&1
STEER_FAILED = grep -E "^(bmc|prove)_legal_l0b0 FAIL$$" $(STEER_NEGATIVE)/$(1)/summary.txt | wc -l | grep -qx 2 \
  && grep -E "failed assertion steer_miter\." $(STEER_NEGATIVE)/$(1)/summary.txt \
  && sed 's/^/$(1): /' $(STEER_NEGATIVE)/$(1)/summary.txt >> $(STEER_NEGATIVE)/summary.txt

test-proof-steer:
	rm -rf $(STEER_NEGATIVE)
	mkdir -p $(STEER_NEGATIVE)

	$(call STEER_EDIT,steer_store_accept_only)
	grep -F "assign store = accept;" $(STEER_NEGATIVE)/steer_store_accept_only.sv
	! $(call STEER_BROKEN,steer_store_accept_only)
	$(call STEER_FAILED,steer_store_accept_only)

	$(call STEER_EDIT,steer_no_realign)
	grep -F "if (1'b0) begin" $(STEER_NEGATIVE)/steer_no_realign.sv
	! $(call STEER_BROKEN,steer_no_realign)
	$(call STEER_FAILED,steer_no_realign)
	echo "test-proof-steer: proof-steer failed on both broken copies" >> $(STEER_NEGATIVE)/summary.txt
	cat $(STEER_NEGATIVE)/summary.txt

# rx_pixel_align against the module of commit abaca28, cycle by cycle from reset
PIXEL_ALIGN_RTL ?= rtl/rx_pixel_align.sv
PIXEL_ALIGN_PROOF ?= $(FORMAL_DIR)/rx_pixel_align/proof
PIXEL_ALIGN_NEGATIVE = $(FORMAL_DIR)/rx_pixel_align/negative

# Only a pdr status of 1 with its proved line passes. A status of 0 is a
# counterexample, and anything else (no status, a yosys or abc error, a run
# over FORMAL_TIMEOUT) fails as no result.
proof-pixel-align:
	start=$$(date +%s); \
	  TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) taskset -c $(FORMAL_CORES) \
	    formal/rx_pixel_align/prove.sh $(PIXEL_ALIGN_PROOF) $(PIXEL_ALIGN_RTL); \
	  run_status=$$?; \
	  cd $(PIXEL_ALIGN_PROOF) || exit 1; \
	  status=$$(sed -n 's/^Status = \(-*[0-9]*\) .*/\1/p' pdr.log 2>/dev/null); \
	  { grep -h "i/o =" pdr.log; \
	    grep -hE "^(Property|Output|Status) " pdr.log; \
	    grep -h "^ERROR" miter.log; \
	    echo "prove.sh exit $$run_status after $$(( $$(date +%s) - start )) s on cores $(FORMAL_CORES)"; \
	  } 2>/dev/null | sed 's/\x1b\[[0-9;]*m//g' > summary.txt; \
	  if [ $$run_status -eq 0 ] && [ "$$status" = 1 ] && grep -q "^Property proved\." pdr.log; then \
	    result="PASS, property proved"; \
	  elif [ $$run_status -eq 0 ] && [ "$$status" = 0 ] && grep -q "^Output 0 of miter .* was asserted in frame" pdr.log; then \
	    result="FAIL, counterexample found"; \
	  else \
	    result="FAIL, no result (pdr status $${status:-missing})"; \
	  fi; \
	  echo "proof-pixel-align: $$result" >> summary.txt; \
	  cat summary.txt; \
	  [ "$$result" = "PASS, property proved" ]

# Each broken copy is rtl/rx_pixel_align.sv edited by tests/cases/<case>.sed. The
# edit must change the file and show the fault, and proof-pixel-align must then
# find a counterexample.
PIXEL_ALIGN_EDIT = sed -f tests/cases/$(1).sed rtl/rx_pixel_align.sv > $(PIXEL_ALIGN_NEGATIVE)/$(1).sv \
  && ! cmp -s rtl/rx_pixel_align.sv $(PIXEL_ALIGN_NEGATIVE)/$(1).sv
PIXEL_ALIGN_BROKEN = $(MAKE) --no-print-directory -f scripts/formal.mk proof-pixel-align \
  PIXEL_ALIGN_RTL=$(PIXEL_ALIGN_NEGATIVE)/$(1).sv PIXEL_ALIGN_PROOF=$(PIXEL_ALIGN_NEGATIVE)/$(1) \
  > $(PIXEL_ALIGN_NEGATIVE)/$(1).log 2>&1
PIXEL_ALIGN_FAILED = grep -x "proof-pixel-align: FAIL, counterexample found" $(PIXEL_ALIGN_NEGATIVE)/$(1)/summary.txt \
  && sed 's/^/$(1): /' $(PIXEL_ALIGN_NEGATIVE)/$(1)/summary.txt >> $(PIXEL_ALIGN_NEGATIVE)/summary.txt

test-proof-pixel-align:
	rm -rf $(PIXEL_ALIGN_NEGATIVE)
	mkdir -p $(PIXEL_ALIGN_NEGATIVE)

	$(call PIXEL_ALIGN_EDIT,pixel_align_mask_no_hold)
	grep -F "assign next_shift = start_position;" $(PIXEL_ALIGN_NEGATIVE)/pixel_align_mask_no_hold.sv
	! $(call PIXEL_ALIGN_BROKEN,pixel_align_mask_no_hold)
	$(call PIXEL_ALIGN_FAILED,pixel_align_mask_no_hold)

	$(call PIXEL_ALIGN_EDIT,pixel_align_no_video_gate)
	grep -F "& {24{pixel_shift[p] == 3'(c)}};" $(PIXEL_ALIGN_NEGATIVE)/pixel_align_no_video_gate.sv
	! $(call PIXEL_ALIGN_BROKEN,pixel_align_no_video_gate)
	$(call PIXEL_ALIGN_FAILED,pixel_align_no_video_gate)
	echo "test-proof-pixel-align: proof-pixel-align found a counterexample on both broken copies" >> $(PIXEL_ALIGN_NEGATIVE)/summary.txt
	cat $(PIXEL_ALIGN_NEGATIVE)/summary.txt

# link_rate against its reference with the decoded window end, cycle by cycle from reset
LINK_RATE_RTL ?= rtl/link_rate.sv
LINK_RATE_PROOF ?= $(FORMAL_DIR)/link_rate/proof
LINK_RATE_NEGATIVE = $(FORMAL_DIR)/link_rate/negative

# Only a dprove status of 1 with its equivalence line passes. A status of 0
# with the failing frame is a counterexample, and anything else fails as no result.
proof-link-rate:
	start=$$(date +%s); \
	  TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) taskset -c $(FORMAL_CORES) \
	    formal/link_rate/prove.sh $(LINK_RATE_PROOF) $(LINK_RATE_RTL); \
	  run_status=$$?; \
	  cd $(LINK_RATE_PROOF) || exit 1; \
	  status=$$(sed -n 's/^Status = \(-*[0-9]*\) .*/\1/p' dprove.log 2>/dev/null); \
	  { grep -h "i/o =" dprove.log; \
	    grep -hE "^(Networks|Output|Status) " dprove.log; \
	    grep -h "^ERROR" miter.log; \
	    echo "prove.sh exit $$run_status after $$(( $$(date +%s) - start )) s on cores $(FORMAL_CORES)"; \
	  } 2>/dev/null | sed 's/\x1b\[[0-9;]*m//g' > summary.txt; \
	  if [ $$run_status -eq 0 ] && [ "$$status" = 1 ] && grep -q "^Networks are equivalent\." dprove.log; then \
	    result="PASS, networks are equivalent"; \
	  elif [ $$run_status -eq 0 ] && [ "$$status" = 0 ] && grep -q "^Networks are NOT EQUIVALENT\." dprove.log \
	       && grep -q "^Output 0 of miter .* was asserted in frame" dprove.log; then \
	    result="FAIL, counterexample found"; \
	  else \
	    result="FAIL, no result (dprove status $${status:-missing})"; \
	  fi; \
	  echo "proof-link-rate: $$result" >> summary.txt; \
	  cat summary.txt; \
	  [ "$$result" = "PASS, networks are equivalent" ]

# The broken copy is rtl/link_rate.sv edited by tests/cases/rate_end_wraps_to_zero.sed,
# which must change the file, and proof-link-rate must then find a counterexample.
test-proof-link-rate:
	rm -rf $(LINK_RATE_NEGATIVE)
	mkdir -p $(LINK_RATE_NEGATIVE)
	sed -f tests/cases/rate_end_wraps_to_zero.sed rtl/link_rate.sv > $(LINK_RATE_NEGATIVE)/rate_end_wraps_to_zero.sv
	! cmp -s rtl/link_rate.sv $(LINK_RATE_NEGATIVE)/rate_end_wraps_to_zero.sv
	grep -F "(window_count == 13'(WINDOW_LAST + 1));" $(LINK_RATE_NEGATIVE)/rate_end_wraps_to_zero.sv
	! $(MAKE) --no-print-directory -f scripts/formal.mk proof-link-rate \
	  LINK_RATE_RTL=$(LINK_RATE_NEGATIVE)/rate_end_wraps_to_zero.sv \
	  LINK_RATE_PROOF=$(LINK_RATE_NEGATIVE)/rate_end_wraps_to_zero \
	  > $(LINK_RATE_NEGATIVE)/rate_end_wraps_to_zero.log 2>&1
	grep -x "proof-link-rate: FAIL, counterexample found" $(LINK_RATE_NEGATIVE)/rate_end_wraps_to_zero/summary.txt
	sed 's/^/rate_end_wraps_to_zero: /' $(LINK_RATE_NEGATIVE)/rate_end_wraps_to_zero/summary.txt > $(LINK_RATE_NEGATIVE)/summary.txt
	echo "test-proof-link-rate: proof-link-rate found a counterexample on the broken copy" >> $(LINK_RATE_NEGATIVE)/summary.txt
	cat $(LINK_RATE_NEGATIVE)/summary.txt

# Four survivors of the mutant draw against the RTL: rx_timing with event_valid
# unreset (both forms, function mode), the ACR crossing with its request
# synchronizer inverted, rx_pixel_align's countdown with in_valid taken as 1
# (equal but for one blank line start after a fall of the stream valid, which the
# receive chain gives only after a lock loss), and link_packer's longer line hold
# (equal to the RTL with a line-start entry seen up to 2 link clocks later).
# prove.sh exits 0 on a pass, 1 on a counterexample and
# 2 without a result, and the bad tasks must end with a counterexample.
MUTANT_PROOF ?= $(FORMAL_DIR)/mutants
MUTANT_TIMEOUT ?= 2400
MUTANT_RUN = TMPDIR=/tmp timeout $(MUTANT_TIMEOUT) taskset -c $(firstword $(subst -, ,$(subst $(comma), ,$(FORMAL_CORES))))
comma := ,

.PHONY: proof-mutants test-proof-mutants

proof-mutants:
	mkdir -p $(MUTANT_PROOF)
	$(MUTANT_RUN) formal/mutant_event_valid/prove.sh $(MUTANT_PROOF)/event_valid prove
	$(MUTANT_RUN) formal/mutant_acr_sync/prove.sh $(MUTANT_PROOF)/acr_sync prove
	$(MUTANT_RUN) formal/mutant_pixel_align/prove.sh $(MUTANT_PROOF)/pixel_align prove
	$(MUTANT_RUN) formal/mutant_link_packer/prove.sh $(MUTANT_PROOF)/link_packer prove
	@echo "proof-mutants: every proof PASS"

test-proof-mutants:
	mkdir -p $(MUTANT_PROOF)
	$(MUTANT_RUN) formal/mutant_event_valid/prove.sh $(MUTANT_PROOF)/event_valid_bad bad; test $$? -eq 1
	grep -x "bad FAIL" $(MUTANT_PROOF)/event_valid_bad/summary.txt
	$(MUTANT_RUN) formal/mutant_acr_sync/prove.sh $(MUTANT_PROOF)/acr_sync_bad bad; test $$? -eq 1
	grep -x "bad FAIL" $(MUTANT_PROOF)/acr_sync_bad/summary.txt
	$(MUTANT_RUN) formal/mutant_pixel_align/prove.sh $(MUTANT_PROOF)/pixel_align_bad bad; test $$? -eq 1
	grep -x "bad FAIL" $(MUTANT_PROOF)/pixel_align_bad/summary.txt
	grep -x "loss_early FAIL" $(MUTANT_PROOF)/pixel_align_bad/summary.txt
	$(MUTANT_RUN) formal/mutant_link_packer/prove.sh $(MUTANT_PROOF)/link_packer_bad bad; test $$? -eq 1
	grep -x "bad FAIL" $(MUTANT_PROOF)/link_packer_bad/summary.txt
	@echo "test-proof-mutants: every proof found a counterexample on its bad input"
