# Revision B tree, its tests and its sign-off bench, for inclusion by the Makefile
REVB := build/revb/src
REVB_STAMP := build/revb/applied.stamp
REVB_SOURCES := $(shell find rtl tb model tests doc signoff constraints flow tools runs views designs eco -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*') Makefile design.json

.PHONY: revb revb-test revb-bench
revb: $(REVB_STAMP)

$(REVB_STAMP): $(REVB_SOURCES)
	sh eco/apply.sh $(REVB)
	touch $@

revb-test: $(REVB_STAMP)
	cd $(REVB) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	cd $(REVB) && sh tests/unit/stats/run.sh $(CURDIR)/build/revb/unit/stats
	cd $(REVB) && UNIT_BUILD=$(CURDIR)/build/revb/unit/io sh tests/unit/io/run.sh config config_b

revb-bench: $(REVB_STAMP)
	cd $(REVB) && signoff run signoff/upmixer.toml -D revision=b --only design,bench --out $(CURDIR)/build/revb/signoff_bench
