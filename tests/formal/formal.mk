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
