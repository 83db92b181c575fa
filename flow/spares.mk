# The spare-cell revision of the base: the same RTL, outline, pins, power grid
# and scripts, with spare cells added after global placement. flow/config.mk
# reads this file when SPARES=1.

export FLOW_SPARES := 1
GRADE_TAG := spares

# Its sign-off configuration, committed views and scan simulation folder
SIGNOFF_CONFIG  := signoff/$(DESIGN)_spare.toml
VIEWS_COMMITTED := views/spare
SCAN_OUT        := build/scan_spare
