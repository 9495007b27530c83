# 130 MHZ GRADE
# Each target NAME-130 runs make's NAME with the grade's settings, once A's
# floorplan, whose pins the grade copies, is there.
GRADE_130 = $(MAKE) --no-print-directory FLOW_CONFIG=flow/config_130.mk

.PHONY: grade-floorplan-a

grade-floorplan-a:
	@$(MAKE) --no-print-directory build/flow/2_3_pins.odb

%-130: grade-floorplan-a
	@$(GRADE_130) $*
