# Router settings for the hand-off views

VIEWS_LAYOUT_SETTINGS = VIEWS_TIMING_TCL=$(CURDIR)/tools/views_timing.tcl
