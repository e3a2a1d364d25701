# Four-state reset check

RESET_CHECK_RTL ?= rtl
RESET_CHECK_OUT ?= build/checks/reset

.PHONY: reset-check

# Icarus runs the top and each partition alone from X, through both resets
reset-check:
	bash scripts/reset_check.sh --rtl $(RESET_CHECK_RTL) --out $(RESET_CHECK_OUT)
