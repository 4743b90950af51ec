# ROUTER OPTIONS OF THE SLICE
# Options of laypnr's own that the slice's flow hands to it through the stock flow's variables;
# the settings with their reasons stand in flow/riu_slice/config.mk

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. At 30 ps the port
# registers stay within about 10 ps of the mean clock arrival, against sign-off's 50 ps.
SLICE_CTS_TOOL_ARGS := -max_skew 30
