#!/usr/bin/env python3
# Top power configuration without the SRAM entries
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/mre_top.toml")
    parser.add_argument("--limits", default="signoff/mre_top.limits.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Drop the fakeram power entries, which name macros that lie only inside the hardened slices
    limits_text = open(args.limits).read()
    kept = []
    dropped = []
    for line in limits_text.splitlines():
        if re.match(r"\s*macro_mw\.fakeram\S*\s*=", line):
            dropped.append(line.strip())
        else:
            kept.append(line)
    if not dropped:
        print("top power config: no fakeram power entries in %s" % args.limits)
        return 1
    limits_copy = os.path.join(args.out, os.path.basename(args.limits))
    with open(limits_copy, "w") as handle:
        handle.write("# Written by scripts/top_power_config.py from %s, without: %s\n" % (args.limits, "; ".join(dropped)))
        handle.write("\n".join(kept) + "\n")

    # Point the configuration at the copy and keep everything else
    config_text = open(args.config).read()
    if args.limits not in config_text:
        print("top power config: %s does not include %s" % (args.config, args.limits))
        return 1
    config_copy = os.path.join(args.out, os.path.basename(args.config))
    with open(config_copy, "w") as handle:
        handle.write("# Written by scripts/top_power_config.py from %s\n" % args.config)
        handle.write(config_text.replace('"%s"' % args.limits, '"%s"' % limits_copy))
    print("top power config: wrote %s without %d fakeram power entries" % (config_copy, len(dropped)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
