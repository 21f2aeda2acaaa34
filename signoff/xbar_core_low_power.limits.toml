include = "signoff/xbar_core.limits.toml"

# full-load power at most 90% of the metal top of release 1.3 (51.557 mW at SS)
[[goal]]
figure = "power_mw"
max = 46.40
