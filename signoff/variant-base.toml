# The base revision is the start that the strip is frozen against, so it has no [frozen] table.
