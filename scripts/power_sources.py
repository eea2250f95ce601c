"""Write the bump plan's feed points into a sign-off configuration.

Usage: power_sources.py CONFIG SOURCES

The [power] section at the end of CONFIG, from its heading comment on, is replaced by the feed
points that flow/vole_fxm/bump_plan.py wrote to SOURCES. Everything above it is kept.
"""
import sys
import tomllib

HEADING = "# Feed points of the bump plan (flow/vole_fxm/bump_plan.py), on the M9 straps under each pad"

config_path, sources_path = sys.argv[1:3]
with open(config_path) as handle:
    text = handle.read()
with open(sources_path) as handle:
    sources = handle.read()
if text.count(HEADING) != 1:
    raise SystemExit(f"{config_path}: the heading of the power section is not there once")
parsed = tomllib.loads(sources).get("sources", {})
if sorted(parsed) != ["VDD", "VSS"] or not all(parsed[net] for net in parsed):
    raise SystemExit(f"{sources_path}: wants feed points for VDD and VSS")
head = text[:text.index(HEADING)]
updated = (head + HEADING + "\n# Written by scripts/power_sources.py (make vole_fxm-power-sources); do not edit.\n"
           + "[power]\n" + sources)
tomllib.loads(updated)
with open(config_path, "w") as handle:
    handle.write(updated)
print(f"{config_path}: {len(parsed['VDD'])} VDD and {len(parsed['VSS'])} VSS feed points")
