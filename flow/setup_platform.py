#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# setup_platform.py
# Run-time ASAP7 platform copy without fakeregfile_128x64
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeregfile_128x64"


def withdrawn(folder, names):
    return [name for name in names if name.startswith(WITHDRAWN + ".")]


def main():
    parser = argparse.ArgumentParser(description="Run-time ASAP7 platform copy")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not (args.kit / "config.mk").is_file():
        sys.exit(f"setup_platform: no ASAP7 platform at {args.kit}")

    # Copy beside the target and rename, so an interrupted run leaves no half platform
    staging = args.out.with_name(args.out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    shutil.copytree(args.kit, staging, symlinks=False, ignore=withdrawn)

    # Check the withdrawn views
    left = sorted(str(path.relative_to(staging)) for path in staging.rglob(WITHDRAWN + ".*"))
    if left:
        sys.exit("setup_platform: withdrawn views remain: " + " ".join(left))
    for view in ("lef/fakeregfile_64x64.lef", "lib/NLDM/fakeregfile_64x64.lib",
                 "lef/fakeram7_128x64.lef", "lib/NLDM/fakeram7_128x64.lib"):
        if not (staging / view).is_file():
            sys.exit(f"setup_platform: {view} is missing from the kit")

    shutil.rmtree(args.out, ignore_errors=True)
    staging.rename(args.out)
    removed = len(list(args.kit.rglob(WITHDRAWN + ".*")))
    print(f"setup_platform: {args.out} written, {removed} views of {WITHDRAWN} left out")


if __name__ == "__main__":
    main()
