.DEFAULT_GOAL := place

include flow/flow.mk

include tests/ci.mk
include tests/checks.mk

include flow/views.mk
