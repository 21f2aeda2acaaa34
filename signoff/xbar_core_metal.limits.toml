include = "signoff/xbar_core.limits.toml"

# a metal-only change: every cell of the base with spare cells stays, unsized and in place
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
