# Wrong on purpose: south SRAMs in R0, pins facing the die edge
set sram_orientation(south) R0
