# ============================================================================
# level.py : the level setting, read from the environment
# ============================================================================
"""The Makefile exports the setting of levels/LEVEL.mk. CBS_PREFIX is empty
at the three-lane level but must still be set."""

import os
import sys


def level(name):
    key = "CBS_" + name.upper()
    if key not in os.environ:
        sys.exit("level setting %s is not set: run through make, which exports levels/LEVEL.mk" % key)
    value = os.environ[key]
    if value == "" and key != "CBS_PREFIX":
        sys.exit("level setting %s is empty" % key)
    return value


def lanes():
    return int(level("lanes"))


def outline():
    width, height = (float(value) for value in level("outline").split())
    return width, height
