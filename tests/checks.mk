# OWN CHECKS
.PHONY: xcheck slvt-share

xcheck:
	bash tests/xcheck/run.sh

# Takes a placed or routed database (ODB=...) or a netlist (NETLIST=... NETLIST_TOP=...).
slvt-share:
	ROOT=$(CURDIR) PLATFORM=$(PLATFORM) SLVT_DB=$(ODB) SLVT_NETLIST=$(NETLIST) SLVT_TOP=$(NETLIST_TOP) \
	  openroad -no_init -exit -threads 4 scripts/slvt_share.tcl
