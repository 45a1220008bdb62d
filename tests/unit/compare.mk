# runs one comparison bench in the simulator
# make -f tests/unit/compare.mk BENCH=TOP FILES="..." LOG=FILE
include tools/tools.mk

.PHONY: run
run:
	$(call simulate,$(BENCH),$(FILES),$(PLUSARGS)) > $(LOG) 2>&1
