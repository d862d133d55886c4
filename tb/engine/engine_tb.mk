# ENGINE TESTBENCH
.PHONY: test-engine test-engine-reset

test-engine:
	status=0; \
	for variant in storage wan; do \
	  $(MAKE) -C tb/engine VARIANT=$$variant test || status=1; \
	done; \
	exit $$status

test-engine-reset:
	status=0; \
	for variant in storage wan; do \
	  $(MAKE) -C tb/engine VARIANT=$$variant test-reset || status=1; \
	done; \
	exit $$status
