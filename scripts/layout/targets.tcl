# Bars of the layout checks, each with its reason: bar LEVEL NAME VALUE REASON

# utilization of the rows, percent
bar cfe_part utilization_min 54 \
  "The outline was sized for 58% after placement. Under 54% the partition is larger than its cells need, and the waste is paid eight times."
bar cfe_part utilization_max 70 \
  "58% after placement, plus up to a fifth more cell area from the clock tree and from setup and hold repair. Fuller rows cost timing in legalization."
bar cfe_top utilization_max 38 \
  "About 25% after placement. The strip is sized by its wires, not its cells, so half as much cell area again means the repair has run away, and its buffers take the strip's tracks."

# SLVT share of the cells, percent
bar cfe_part slvt_max 28 "The specification's limit on SLVT cells, held at every level."
bar cfe_top slvt_max 28 "The specification's limit on SLVT cells, held at every level."

# static drop per supply net, percent of the supply
bar cfe_part ir_max 1.0 "The partition grid's share of the 3% limit, since its current reaches its cells within a few microns of its M6 pins."
bar cfe_top ir_max 2.0 "The top's share of the 3% limit, since it carries the whole die's current from the bumps."
bar chip ir_max 3.0 "The static drop limit per supply net, from the bumps to a partition's cells through both grids."
