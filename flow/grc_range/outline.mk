# grc_range outline

# Size the core for 53% start utilization. The width and the TopMetal1 strap pitch are chosen together:
# 13 strap pitches of 78.72 um make the partition pitch at the top, 1,023.36 um, with a channel of 43.2 um.
export PARTITION_WIDTH ?= 980.16
export PARTITION_HEIGHT ?= 1323.00
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA := 4.80 7.56 $(shell echo "$(PARTITION_WIDTH) - 4.80" | bc) $(shell echo "$(PARTITION_HEIGHT) - 7.56" | bc)
export STRAP_PITCH = 78.72
