include flow/slice.mk
include flow/top.mk
include flow/handoff.mk
