# Speed grades of the block
#
# GRADE selects one. 1125 is the 1.125 GHz product (core clock 889 ps), the
# default; 1250 is the 1.25 GHz grade (800 ps). Each grade builds in a
# folder of its own and is signed off by its own configuration:
#   1125: build/LEVEL,       signoff/LEVEL.toml
#   1250: build/g1250/LEVEL, signoff/LEVEL_1250.toml
# The constraints read the grade's period from CLK_PERIOD_PS.

GRADE ?= 1125
export GRADE

ifeq ($(GRADE),1125)
  GRADE_BUILD  = build
  GRADE_SUFFIX =
  unexport CLK_PERIOD_PS
  override CLK_PERIOD_PS =
else ifeq ($(GRADE),1250)
  GRADE_BUILD  = build/g1250
  GRADE_SUFFIX = _1250
  export CLK_PERIOD_PS = 800
else
  $(error GRADE is 1125 or 1250, not '$(GRADE)')
endif
