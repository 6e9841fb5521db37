include $(CURDIR)/flow/config.mk

# clock tree: the gated branches are balanced within a skew bound rather than to the least skew, so that
# fewer delay buffers stand behind the gates, and the nets take the default rule, since their wires crowded
# the routes at the history SRAMs' inner corners
export CTS_ARGS = -apply_ndr none -max_skew 0.3
