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
