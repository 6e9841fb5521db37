include $(CURDIR)/flow/config.mk

# the power variant takes release 1.0's settings as they stand; its own measures are in the RTL and synthesis
