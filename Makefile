# Eupheme-GCE build
.DEFAULT_GOAL := place-slice

include tools/tools.mk
include flow/common.mk
include flow/slice.mk
include flow/cluster.mk
include model/Makefile.inc
include tb/unit/Makefile.inc
include tb/unit/slice.mk
include tb/unit/cluster.mk
include tb/bench.mk
include eco/bench.mk
include flow/eco.mk
include ci.mk
include scripts/checks.mk
include signoff.mk
include flow/handoff.mk
