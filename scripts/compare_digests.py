#!/usr/bin/env python3
import argparse
import os
import sys


def read_digests(path):
    digests = {}
    if not os.path.isfile(path):
        sys.exit(f"DIGESTS FAIL: {path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] != "digest" or len(fields[3]) != 64:
                sys.exit(f"DIGESTS FAIL: {path} line {number} is not a digest line: {line}")
            key = (fields[1], fields[2])
            if key in digests:
                sys.exit(f"DIGESTS FAIL: {path} lists {fields[1]} {fields[2]} twice")
            digests[key] = fields[3]
    if not digests:
        sys.exit(f"DIGESTS FAIL: {path} holds no digest")
    return digests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="digests of this build, from make digests")
    parser.add_argument("reference", help="digests of the build to compare with")
    arguments = parser.parse_args()

    build = read_digests(arguments.build)
    reference = read_digests(arguments.reference)
    differences = []
    for key in reference:
        if key not in build:
            differences.append(f"{key[0]} {key[1]}: missing from {arguments.build}")
        elif build[key] != reference[key]:
            differences.append(f"{key[0]} {key[1]}: differs")
    for key in build:
        if key not in reference:
            differences.append(f"{key[0]} {key[1]}: not in {arguments.reference}")
    for line in differences:
        print(f"  {line}")
    if differences:
        print(f"DIGESTS FAIL: {len(differences)} of {len(reference)} results differ from {arguments.reference}")
        return 1
    print(f"DIGESTS PASS: {len(reference)} of {len(reference)} results equal to {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
