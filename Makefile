# Lofoten-IQC

.PHONY: all test signoff

all: place

include flow.mk

test:
	@echo "test: no testbench yet"
	@exit 1

signoff: place
	signoff run -j $(FLOW_THREADS) signoff/iqc.toml
