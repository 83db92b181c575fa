# The 1.2 GHz speed grade of the base revision: what differs from the base
# flow. The same RTL, outline, pins, power grid and scripts; flow/config.mk
# reads this file when GRADE=1200.

# Core clock period in ps, read by the constraints in every step
export CORE_PERIOD_PS := 833

# No setting of flow/settings.tcl differs: re-synthesis at 833 ps was
# enough (runs/11_speed_grade.rst). The period is part of every stage's stamp.
GRADE_TAG := period=$(CORE_PERIOD_PS)

# Its sign-off configuration, committed views and scan simulation folder
SIGNOFF_CONFIG  := signoff/$(DESIGN)_1200.toml
VIEWS_COMMITTED := views/1200
SCAN_OUT        := build/scan_1200

# Its change order: the base's change-order script on the grade's routed
# database, in a folder, configuration and views folder of its own, so that
# the base's change order (build/imphal_cfi_eco, views/eco) is left alone
ECO                 := build/$(DESIGN)_1200_eco
ECO_CONFIG          := signoff/$(DESIGN)_1200_eco.toml
ECO_VIEWS_COMMITTED := views/1200_eco
