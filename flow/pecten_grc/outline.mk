# pecten_grc outline

# The partition's size and strap pitch come from its own outline.
include $(FLOW_DIR)/grc_range/outline.mk

# Four partitions on a pitch of 13 TopMetal1 strap pitches (1,023.36 um) leave channels of 43.2 um.
# A south band of 18.9 um holds the lane port buffers, and the strip of 279.72 um (74 rows) above the partitions
# holds the shared logic. With 71 rows, as large as R9's strip, global placement still spilled 75 cells at a density
# of 0.75, and none with 74.
export PARTITION_PITCH = 1023.36
export SOUTH_BAND = 18.90
export DIE_AREA = 0 0 4090.56 1636.74
export CORE_AREA = 20.16 7.56 4070.40 1629.18
