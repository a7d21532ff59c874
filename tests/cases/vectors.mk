# Vector files regenerated from both generators and compared with the committed ones

.PHONY: vectors-check vectors-check-selftest

VECTORS_OUT ?= build/vectors
VECTORS_1_3 := restore_1_3.hex restore_1_3.store tap_store_1_3.hex tap_store_1_3.store
VECTORS_1_2 = $(filter-out %_1_3.hex %_1_3.store,$(notdir $(wildcard tests/cases/*.hex tests/cases/*.store)))

# $(call vectors_compare,DIR,FILES): every file in FILES equal to its committed copy, and DIR holds no other
vectors_compare = status=0; \
  test -n "$(strip $(2))" || { echo "vectors: no committed files to compare with $(1)"; status=1; }; \
  for file in $(2); do cmp tests/cases/$$file $(1)/$$file || status=1; done; \
  for file in $$(ls $(1)); do \
    case " $(strip $(2)) " in *" $$file "*) ;; *) echo "vectors: $(1)/$$file is not committed"; status=1 ;; esac; \
  done; \
  test $$status = 0 && echo "vectors: $(words $(2)) files in $(1) equal to tests/cases"; \
  exit $$status

vectors-check:
	rm -rf $(VECTORS_OUT)/1.2 $(VECTORS_OUT)/1.3
	mkdir -p $(VECTORS_OUT)/1.2 $(VECTORS_OUT)/1.3
	python3 tests/cases/gen_cases.py --out $(VECTORS_OUT)/1.2
	python3 tests/cases/gen_cases_1_3.py --out $(VECTORS_OUT)/1.3
	@status=0; \
	($(call vectors_compare,$(VECTORS_OUT)/1.2,$(VECTORS_1_2))) || status=1; \
	($(call vectors_compare,$(VECTORS_OUT)/1.3,$(VECTORS_1_3))) || status=1; \
	exit $$status

# A copy of the 1.3 files must pass, and fail once one word of it is changed
vectors-check-selftest:
	rm -rf $(VECTORS_OUT)/selftest
	mkdir -p $(VECTORS_OUT)/selftest
	cp $(addprefix tests/cases/,$(VECTORS_1_3)) $(VECTORS_OUT)/selftest
	@($(call vectors_compare,$(VECTORS_OUT)/selftest,$(VECTORS_1_3)))
	sed '200y/0123456789abcdef/123456789abcdef0/' tests/cases/restore_1_3.hex > $(VECTORS_OUT)/selftest/restore_1_3.hex
	@if ($(call vectors_compare,$(VECTORS_OUT)/selftest,$(VECTORS_1_3))); then \
	  echo "vectors-check-selftest: the changed word went unseen"; exit 1; \
	fi
	@echo "vectors-check-selftest: the compare fails on the changed word"
