# pecten_grc outline

# The partition's size and strap pitch come from its own outline.
include $(FLOW_DIR)/grc_range/outline.mk

# Four partitions on a pitch of 13 TopMetal1 strap pitches (1,023.36 um) leave channels of 43.2 um.
# A south band of 18.9 um holds the lane port buffers, and the strip of 268.38 um (71 rows) above the partitions
# holds the shared logic, sized for the placed cell area of R9 at the same utilization of the strip.
export PARTITION_PITCH = 1023.36
export SOUTH_BAND = 18.90
export DIE_AREA = 0 0 4090.56 1625.40
export CORE_AREA = 20.16 7.56 4070.40 1617.84
