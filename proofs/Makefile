# Formal proofs of the lane's survivor memory reads and of staging's stage
# reader (make -C proofs)
#
# Run from this folder, because the .sby files name their sources relative
# to it. OUT takes the work folders and logs.

OUT ?= ../build/proofs

# task, then the exit code that sby must give: 0 proved or covered, 2 a
# counterexample, which the runs on a broken model or without the access
# or pace rule must find
RUNS := survivor_read+m5+0 survivor_read+m7+0 \
        survivor_read+m5_cover+0 survivor_read+m7_cover+0 \
        survivor_read+bad+2 survivor_read+any_access+2 \
        traceback_reads+prove+0 traceback_reads+cover+0 \
        traceback_reads+any_slot+2 \
        stage_write+order+0 stage_write+done+0 \
        stage_write+rule2+0 stage_write+rule6+0 \
        stage_write+rule10+0 stage_write+rule14+0 \
        stage_read+m10+0 stage_read+m13+0 stage_read+cover+0 \
        stage_read+bad+2 stage_read+m10_any_pace+2 stage_read+m13_any_pace+2

.PHONY: all
all: $(RUNS)

.PHONY: $(RUNS)
$(RUNS):
	@mkdir -p $(OUT)
	@set -- $(subst +, ,$@); \
	log=$(OUT)/$$1_$$2.log; \
	sby -f -d $(OUT)/$$1_$$2 $$1.sby $$2 > $$log 2>&1; code=$$?; \
	if [ $$code -ne $$3 ]; then \
	  echo "FAIL $$1 $$2: sby exit $$code, expected $$3 ($$log)"; exit 1; \
	fi; \
	echo "ok   $$1 $$2: $$(grep -o 'DONE ([A-Z]*' $$log | tail -n 1 | cut -c7-)"
