# Release 1.3: a functional ECO on the routed layout of release 1.1 that gives release 1.2's part the register
# slave of release 2.2. Its RTL patch takes the frozen RTL to that slave in one step, release 1.2's fabric-reset
# change included, so the ECO starts from release 1.1's routed layout as release 1.2's did. The constraints and
# the bench take release 1.2's patches, the bench then release 2.1's cases and release 2.2's. `make eco-1.3`
# builds the ECO layout, and `make eco-1.3-TARGET` runs eco-TARGET.
R13_ECO := eco_1_3
R13_ECO_CONFIG := $(TOP)_1_3
R13_ECO_BUILD := $(BUILD)/eco_1_3
R13_ECO_PATCHES := eco/constraints.patch eco/tb.patch eco_1250/tb.patch $(R13_ECO)/rtl.patch $(R22_ECO)/tb.patch
R13_ECO_VARS = ECO_DIR=$(R13_ECO_BUILD) ECO_PATCHES="$(R13_ECO_PATCHES)" ECO_DESIGN=$(R13_ECO)/design.json \
  ECO_CONFIG=$(R13_ECO_CONFIG) ECO_LAYOUT_NETLIST=$(FINAL).v ECO_REGISTER_DONORS="$(R22_ECO_DONORS)" \
  ECO_IMAGE_NAME=eco_1_3
R13_ECO_MAKE = $(MAKE) $(R13_ECO_VARS)

.PHONY: eco-1.3 check-abstract-1.3

eco-1.3:
	$(R13_ECO_MAKE) eco

eco-1.3-%:
	$(R13_ECO_MAKE) eco-$*

# the committed copy of release 1.2's abstract against the one of the ECO's views
check-abstract-1.3:
	$(MAKE) check-abstract ABSTRACT_REF=$(ABSTRACT_RELEASED) ABSTRACT_NEW=$(R13_ECO_BUILD)/views/$(TOP).lef \
	  ABSTRACT_DIR=$(R13_ECO_BUILD)/abstract_check

R13_ECO_OWN_CHECKS := eco-1.3-own-checks eco-1.3-reset-order eco-1.3-reset-order-bad eco-1.3-commit-core-reset \
  eco-1.3-commit-core-reset-bad eco-1.3-handshake-resets eco-1.3-handshake-resets-bad
R13_ECO_VIEW_CHECKS := eco-1.3-views check-abstract-1.3
