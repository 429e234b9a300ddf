# Multicycle proof of the sign buffer reads

BUILD ?= build
MULTICYCLE_PROOF_WALL_S ?= 600
MULTICYCLE_PROOF_FAULTS := capture_first_edge capture1_first_edge read_while_waiting

.PHONY: multicycle-proof multicycle-proof-faults

# Prove from reset that every capture of a sign buffer's word falls on the second edge after its
# read, with no access to that buffer on the edge between, as the constraints' multicycle path of
# two assumes
multicycle-proof:
	MULTICYCLE_PROOF_WALL_S=$(MULTICYCLE_PROOF_WALL_S) bash tests/formal/multicycle_proof.sh $(BUILD)/multicycle_proof/design

# Broken copies of the streamer, each of which must fail with a counterexample
multicycle-proof-faults:
	@missed=0; \
	for name in $(MULTICYCLE_PROOF_FAULTS); do \
	  status=0; \
	  MULTICYCLE_PROOF_WALL_S=$(MULTICYCLE_PROOF_WALL_S) bash tests/formal/multicycle_proof.sh \
	    $(BUILD)/multicycle_proof/$$name tests/cases/formal/$$name.patch || status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "multicycle-proof-faults: $$name fails with a counterexample, as it must"; \
	  else \
	    echo "multicycle-proof-faults: $$name gave no counterexample (exit $$status)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "multicycle-proof-faults: $$missed of $(words $(MULTICYCLE_PROOF_FAULTS)) bad copies gave another outcome"; \
	[ $$missed -eq 0 ]

# Proofs that survivors of the top's mutant draw change nothing that the design reads, each as
# job:patch:signal. With a signal, step 1 proves every other output and register of the module
# equal first.
SURVIVOR_PROOF_WALL_S ?= 300
SURVIVOR_PROOFS := queue_pending_nf:queue_pending_nf_no_reset:pending_nf \
  streamer_s2_valid:streamer_s2_valid_no_reset: \
  fifo_write_sync:fifo_write_sync_bit2_no_reset: \
  eval_first_path:eval_first_path_step_inverted:first_path
SURVIVOR_PROOF_FAULTS := queue_pending_nf:queue_pending_nf_every_push:pending_nf \
  streamer_s2_valid:streamer_s2_valid_reset_high: \
  fifo_write_sync:fifo_write_sync_bit2_reset_high: \
  eval_first_path:eval_first_path_at_start:first_path \
  eval_first_path:eval_select_block_inverted:first_path

survivor-proofs:
	@missed=0; \
	for proof in $(SURVIVOR_PROOFS); do \
	  job=$$(echo $$proof | cut -d: -f1); patch=$$(echo $$proof | cut -d: -f2); signal=$$(echo $$proof | cut -d: -f3); \
	  SURVIVOR_PROOF_WALL_S=$(SURVIVOR_PROOF_WALL_S) bash tests/formal/survivor_proof.sh \
	    $(BUILD)/survivor_proof/$$patch $$job tests/cases/mutants/$$patch.patch $$signal || missed=$$((missed + 1)); \
	done; \
	echo "survivor-proofs: $$missed of $(words $(SURVIVOR_PROOFS)) mutants not proved"; \
	[ $$missed -eq 0 ]

# Mutants that do change what the design reads, each of which must fail with a difference or a
# counterexample
survivor-proofs-faults:
	@missed=0; \
	for proof in $(SURVIVOR_PROOF_FAULTS); do \
	  job=$$(echo $$proof | cut -d: -f1); patch=$$(echo $$proof | cut -d: -f2); signal=$$(echo $$proof | cut -d: -f3); \
	  status=0; \
	  SURVIVOR_PROOF_WALL_S=$(SURVIVOR_PROOF_WALL_S) bash tests/formal/survivor_proof.sh \
	    $(BUILD)/survivor_proof/$$patch $$job tests/cases/formal/$$patch.patch $$signal || status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "survivor-proofs-faults: $$patch fails, as it must"; \
	  else \
	    echo "survivor-proofs-faults: $$patch gave no difference (exit $$status)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "survivor-proofs-faults: $$missed of $(words $(SURVIVOR_PROOF_FAULTS)) bad mutants gave another outcome"; \
	[ $$missed -eq 0 ]

# Proofs that survivors of the partition's mutant draw change no output, each beside the design.
# The sign queue's pair proofs assume the queue's level bound and its pending lemma, which the first
# two steps prove. Two more proofs are written but give no answer yet (pair-proofs-open).
PAIR_PROOF_WALL_S ?= 600
CHAIN_PROOF = CHAIN_PROOF_WALL_S=$(PAIR_PROOF_WALL_S) bash tests/formal/chain_mutant_proof.sh
QUEUE_PROOF = QUEUE_PROOF_WALL_S=$(PAIR_PROOF_WALL_S) bash tests/formal/queue_mutant_proof.sh

.PHONY: pair-proofs pair-proofs-open pair-proofs-faults

# Run one proof and count it when it does not pass: work folder, script, patch, options
define pair_proof
	status=0; \
	$(2) $(BUILD)/pair_proof/$(1) $(3) $(4) || status=$$?; \
	[ $$status -eq 0 ] || { echo "pair-proofs: $(1) did not pass (exit $$status)"; failed=$$((failed + 1)); };
endef

pair-proofs:
	@failed=0; \
	$(call pair_proof,queue_bound,$(QUEUE_PROOF),,) \
	$(call pair_proof,queue_pending,$(QUEUE_PROOF),"",pending) \
	$(call pair_proof,m5,$(CHAIN_PROOF),tests/cases/mutants/bank_rb_reading_never_reset.patch,state u_banks.rb_reading) \
	$(call pair_proof,m6,$(CHAIN_PROOF),tests/cases/mutants/correlator_column6_even_gate_always.patch,column) \
	$(call pair_proof,m8,$(QUEUE_PROOF),tests/cases/mutants/queue_accept_ignores_full.patch,) \
	$(call pair_proof,m93,$(QUEUE_PROOF),tests/cases/mutants/queue_pending_load_inverted.patch,pending) \
	$(call pair_proof,m101,$(CHAIN_PROOF),tests/cases/mutants/correlator_dump_count_never_reset.patch,) \
	echo "pair-proofs: $$failed of 7 proofs failed or gave no answer"; \
	[ $$failed -eq 0 ]

# The proofs of mutants 97 and 109
pair-proofs-open:
	@failed=0; \
	$(call pair_proof,m97,$(CHAIN_PROOF),tests/cases/mutants/bank0_enable_stuck_high.patch,) \
	$(call pair_proof,m109,$(CHAIN_PROOF),tests/cases/mutants/first_path_last_dump_every_word.patch,) \
	echo "pair-proofs-open: $$failed of 2 proofs failed or gave no answer"; \
	[ $$failed -eq 0 ]

# Copies that change an output, each of which must fail with a counterexample: name, script, options
define pair_fault
	status=0; \
	$(2) $(BUILD)/pair_proof/$(1) tests/cases/formal/$(1).patch $(3) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "pair-proofs-faults: $(1) fails, as it must"; \
	else echo "pair-proofs-faults: $(1) gave exit $$status"; missed=$$((missed + 1)); fi;
endef

pair-proofs-faults:
	@missed=0; \
	$(call pair_fault,correlator_dump_starts_at_one,$(CHAIN_PROOF),) \
	$(call pair_fault,correlator_sign_polarity_swapped,$(CHAIN_PROOF),) \
	$(call pair_fault,correlator_dumping_reset_high,$(CHAIN_PROOF),) \
	$(call pair_fault,correlator_column6_no_dump_shift,$(CHAIN_PROOF),column) \
	$(call pair_fault,bank0_no_readback,$(CHAIN_PROOF),state) \
	$(call pair_fault,queue_pending_len_flipped,$(QUEUE_PROOF),pending) \
	$(call pair_fault,streamer_threshold_26,$(QUEUE_PROOF),) \
	$(call pair_fault,streamer_mark_every_sign,$(QUEUE_PROOF),pending) \
	echo "pair-proofs-faults: $$missed of 8 bad copies gave another outcome"; \
	[ $$missed -eq 0 ]
