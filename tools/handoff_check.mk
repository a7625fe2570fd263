HANDOFF ?= build/handoff
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_CHECK_JOBS ?= 4
HANDOFF_CHECK_TIMEOUT ?= 1800

# the hand-off folder read as the integrator reads it, each layout step in a fresh single-threaded laypnr session
.PHONY: handoff-check
handoff-check: $(HANDOFF)/manifest.sha256 scripts/check_handoff.py scripts/check_handoff.tcl
	python3 scripts/check_handoff.py --handoff $(HANDOFF) --work $(HANDOFF_CHECK_DIR) \
		--jobs $(HANDOFF_CHECK_JOBS) --timeout $(HANDOFF_CHECK_TIMEOUT) \
		--session "laypnr -no_init -no_splash -threads 1 -exit"
