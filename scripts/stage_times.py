"""Stage times of a build, from the times its stage logs were last written.

python3 scripts/stage_times.py [BUILD_ROOT]   (default: build)

Each line gives a log, the time it was last written (the stage's end) and
the minutes since the stage before it in the same chain ended. The chains
are the flow (synthesis to the hand-off views), the kit-update ECO, which
starts when the frozen block's views end, and the sign-off runs. A missing
log is printed as missing, and the script then exits 1.
"""

import datetime
import os
import sys

ROOT = sys.argv[1] if len(sys.argv) > 1 else "build"

CHAINS = {
    "flow": [
        ("synthesis", "flow/1_synth.v"),
        ("floorplan", "flow/logs/2_floorplan.log"),
        ("power grid", "flow/logs/3_pdn.log"),
        ("placement", "flow/logs/4_place.log"),
        ("repair", "flow/logs/5_repair.log"),
        ("clock tree", "flow/logs/6_cts.log"),
        ("global route", "flow/logs/7_route.log"),
        ("detailed route", "flow/logs/8_droute.log"),
        ("timing ECO, repair", "flow/logs/9_eco.log"),
        ("timing ECO, route", "flow/logs/9_eco_route.log"),
        ("timing ECO, finish and closing round", "flow/logs/9_eco_finish.log"),
        ("timing ECO, clock check", "flow/logs/9_eco_clocks.log"),
        ("GDS", "flow/logs/9_gds.log"),
        ("views SS", "flow/logs/10_views_SS.log"),
        ("views TT", "flow/logs/10_views_TT.log"),
        ("views FF", "flow/logs/10_views_FF.log"),
        ("pictures", "flow/logs/9_pictures.log"),
    ],
    "kit": [
        ("kit ECO, repair", "kit/logs/kit_eco.log"),
        ("kit ECO, route", "kit/logs/kit_eco_route.log"),
        ("kit ECO, finish and closing round", "kit/logs/kit_finish.log"),
        ("kit ECO, second round (if run)", "kit/logs/kit_finish2.log"),
        ("kit ECO, clock check", "kit/logs/kit_eco_clocks.log"),
        ("kit GDS", "kit/logs/kit_gds.log"),
        ("kit views", "kit/logs/kit_views_FF.log"),
    ],
    "sign-off": [
        ("frozen block", "signoff/itchen_pdec/report.json"),
        ("kit-update ECO", "signoff/itchen_pdec_eco/report.json"),
    ],
}

missing = 0
for chain, stages in CHAINS.items():
    print(f"{chain}:")
    previous = None
    for name, path in stages:
        full = os.path.join(ROOT, path)
        if not os.path.exists(full):
            optional = "(if run)" in name
            print(f"  {name:40s} {'not run' if optional else 'missing'} ({full})")
            missing += 0 if optional else 1
            continue
        end = os.path.getmtime(full)
        stamp = datetime.datetime.fromtimestamp(end, datetime.timezone.utc).strftime("%H:%M:%S")
        took = f"{(end - previous) / 60:6.1f} min" if previous is not None else "      -"
        print(f"  {name:40s} ends {stamp} UTC  {took}")
        previous = end
sys.exit(1 if missing else 0)
