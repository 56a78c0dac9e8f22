# Trees of the metal-fix revisions A1 and B1, their tests and their sign-off bench, for inclusion
# by the Makefile after eco/revb.mk
REVA1 := build/reva1/src
REVB1 := build/revb1/src
REVA1_STAMP := build/reva1/applied.stamp
REVB1_STAMP := build/revb1/applied.stamp
FIX_SOURCES := $(shell find rtl tb model tests doc signoff constraints flow tools runs views designs eco -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*') Makefile design.json

.PHONY: reva1 revb1 fix-test fix-bench
reva1: $(REVA1_STAMP)
revb1: $(REVB1_STAMP)

$(REVA1_STAMP): $(FIX_SOURCES)
	sh eco/fix.sh a1 $(REVA1)
	touch $@

# Revision B1 starts from revision B's tree.
$(REVB1_STAMP): $(FIX_SOURCES) build/revb/applied.stamp
	sh eco/fix.sh b1 $(REVB1)
	touch $@

fix-test: $(REVA1_STAMP) $(REVB1_STAMP)
	cd $(REVA1) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	cd $(REVA1) && UNIT_BUILD=$(CURDIR)/build/reva1/unit/io sh tests/unit/io/run.sh
	cd $(REVB1) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	cd $(REVB1) && UNIT_BUILD=$(CURDIR)/build/revb1/unit/io sh tests/unit/io/run.sh

fix-bench: $(REVA1_STAMP) $(REVB1_STAMP)
	cd $(REVA1) && signoff run signoff/upmixer.toml -D revision=a1 --only design,bench --out $(CURDIR)/build/reva1/signoff_bench
	cd $(REVB1) && signoff run signoff/upmixer.toml -D revision=b1 --only design,bench --out $(CURDIR)/build/revb1/signoff_bench
