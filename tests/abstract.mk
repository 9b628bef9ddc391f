# footprint and pins of a new abstract against a released one, so that the new block takes the same place in
# the top; by default the 1.25 GHz grade's abstract against release 1.2's, whose copy is committed
ABSTRACT_RELEASED := handoff/release_1_2/$(TOP).lef
ABSTRACT_REF ?= $(ABSTRACT_RELEASED)
ABSTRACT_NEW ?= $(BUILD)/g1250/views/$(TOP).lef
ABSTRACT_DIR ?= $(BUILD)/abstract_check

# the layers that the abstract blocks over the whole L apart from the pins, as its recipe in flow/views.mk
# lists them; their obstructions state the outline and are compared, those of other layers only have to stay
# inside the outline
ABSTRACT_OUTLINE_LAYERS := M1 M2 M3 M4 M5 M6 M7
ABSTRACT_COMPARE = python3 scripts/compare_abstracts.py --macro $(TOP) --outline-layers $(ABSTRACT_OUTLINE_LAYERS)

.PHONY: check-abstract check-abstract-bad

check-abstract:
	mkdir -p $(ABSTRACT_DIR)
	$(ABSTRACT_COMPARE) --ref $(ABSTRACT_REF) --new $(ABSTRACT_NEW) | tee $(ABSTRACT_DIR)/check.log

# the reference against itself must pass, and against a copy with one RECT of ac_valid moved 300 nm along the
# west edge it must fail on that pin alone
ABSTRACT_MOVED_PIN := ac_valid
ABSTRACT_BAD := $(ABSTRACT_DIR)/moved_$(ABSTRACT_MOVED_PIN).lef
ABSTRACT_SELF_LOG := $(ABSTRACT_DIR)/self.log
ABSTRACT_BAD_LOG := $(ABSTRACT_DIR)/bad.log

check-abstract-bad:
	mkdir -p $(ABSTRACT_DIR)
	$(ABSTRACT_COMPARE) --ref $(ABSTRACT_REF) --new $(ABSTRACT_REF) > $(ABSTRACT_SELF_LOG) \
	  || { cat $(ABSTRACT_SELF_LOG); echo "the reference failed against itself"; exit 1; }
	tail -n 1 $(ABSTRACT_SELF_LOG)
	test $$(grep -c '^FAIL' $(ABSTRACT_SELF_LOG)) -eq 0
	awk -v pin=$(ABSTRACT_MOVED_PIN) '$$1 == "PIN" { name = $$2 } \
	  name == pin && $$1 == "RECT" && !moved { $$3 = sprintf("%.3f", $$3 + 0.3); $$5 = sprintf("%.3f", $$5 + 0.3); moved = 1 } \
	  { print } END { exit !moved }' $(ABSTRACT_REF) > $(ABSTRACT_BAD)
	if $(ABSTRACT_COMPARE) --ref $(ABSTRACT_REF) --new $(ABSTRACT_BAD) > $(ABSTRACT_BAD_LOG) 2>&1; then \
	  cat $(ABSTRACT_BAD_LOG); echo "the check passed $(ABSTRACT_MOVED_PIN) moved by 300 nm"; exit 1; \
	fi
	grep -E '^FAIL|passed' $(ABSTRACT_BAD_LOG)
	grep -qE '^FAIL pin $(ABSTRACT_MOVED_PIN): \S+ RECT [0-9. ]+ only in ref, \S+ RECT [0-9. ]+ only in new$$' $(ABSTRACT_BAD_LOG)
	test $$(grep -c '^FAIL' $(ABSTRACT_BAD_LOG)) -eq 1
	test $$(grep -c '^PASS' $(ABSTRACT_BAD_LOG)) -eq $$(( $$(grep -c '^PASS' $(ABSTRACT_SELF_LOG)) - 1 ))

# the committed copy of release 1.2's abstract against the one that make eco-views writes
.PHONY: check-abstract-released

check-abstract-released:
	$(MAKE) check-abstract ABSTRACT_REF=$(ABSTRACT_RELEASED) ABSTRACT_NEW=$(BUILD)/eco/views/$(TOP).lef \
	  ABSTRACT_DIR=$(BUILD)/abstract_check/released
