include = "signoff/xbar_tile.limits.toml"

# the top's 46.40 mW less the band's 4.213 mW, over eight tiles (release 1.3's tile: 5.918 mW at SS)
[[goal]]
figure = "power_mw"
max = 5.27
