#!/usr/bin/env python3
# ============================================================================
# damage_views.py : damaged copy of the views for check-views-selftest
# ============================================================================

import os
import re
import sys

# planted fault: the item that must fail and a word of its detail
EXPECTED = [
    ("lef pin shapes",                  "rx0_i[5]"),
    ("lef pins",                        "missing tdo"),
    ("lef obstructions",                "TopMetal2 1 obstructions"),
    ("lef supply pins",                 "VSS 5 ports on Metal5 TopMetal1"),
    ("liberty func typ pins",           "irq_n"),
    ("liberty models agree",            "irq"),
    ("liberty func fast conditions",    "nom_voltage 1.2,"),
    ("liberty func corners distinct",   "fast 1.2 V"),
    ("liberty shift slow pins",         "define_cell_area (...) is followed by neither"),
    ("liberty shift typ area and leakage", "the DEF's die"),
    ("sdc shift",                       "names /home/"),
    ("spef fast",                       "no file"),
]

if sys.argv[1] == "--expect":
    with open(sys.argv[2]) as handle:
        failed = [line.rstrip("\n")[5:] for line in handle if line.startswith("FAIL ")]
    missed = [f"{item} ({word})" for item, word in EXPECTED
              if not any(line.startswith(item + ":") and word in line for line in failed)]
    if missed:
        sys.exit("check-views-selftest: the check let these faults pass: " + ", ".join(missed))
    print(f"check-views-selftest: every planted fault was found, {len(failed)} items failed")
    sys.exit(0)

views, target, design = sys.argv[1:4]
os.makedirs(target, exist_ok=True)
for name in os.listdir(target):
    os.remove(os.path.join(target, name))


def damage(name, edits):
    """Copy of one view with each (pattern, replacement) applied once."""
    with open(os.path.join(views, name)) as handle:
        text = handle.read()
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
        if count != 1:
            sys.exit(f"damage_views.py: no '{pattern}' in {name}; the view's form has changed")
    with open(os.path.join(target, name), "w") as handle:
        handle.write(text)


def moved(match):
    x0, y0, x1, y1 = match.group(2, 3, 4, 5)
    return f"{match.group(1)}{x0} {float(y0) + 3.0:g} {x1} {float(y1) + 3.0:g} ;"


# abstract: a west pin 3 um north, tdo gone, a TopMetal2 obstruction and
# one VSS tap down on Metal5
damage(f"{design}.lef", [
    (r"(^  PIN rx0_i\[5\]\n.*?RECT +)(\S+) (\S+) (\S+) (\S+) ;", moved),
    (r"^  PIN tdo\n.*?^  END tdo\n", ""),
    (r"^  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n"),
    (r"(  PIN VSS\n.*?LAYER )TopMetal1( ;\n +RECT[^\n]*\n +END\n  END VSS)", r"\1Metal5\2"),
])

# timing models: a pin renamed in func at typ, func at fast at the typical
# supply, a shift slow line that does not parse, and shift typ with the
# cells' area in place of the die's
damage(f"{design}.func.typ.lib", [(r'pin\("irq"\)', 'pin("irq_n")')])
damage(f"{design}.func.fast.lib", [(r"nom_voltage : 1\.32;", "nom_voltage : 1.20;")])
damage(f"{design}.shift.slow.lib", [(r'^  cell \("' + design + r'"\)', r"  define_cell_area (pad_area, pad_slots)\n\g<0>")])
damage(f"{design}.shift.typ.lib", [(r"^(    area : )[0-9.]+;", r"\g<1>4427535.492;")])

# shift constraints that read a file from a home folder
damage(f"{design}.shift.sdc", [(r"^current_design .*?$", r"\g<0>\nread_sdc /home/shift_extra.sdc")])

# the rest as they are, but no fast SPEF
for name in [f"{design}.v", f"{design}.gds", f"{design}.slow.spef", f"{design}.typ.spef",
             f"{design}.func.sdc", f"{design}.mbist.sdc", f"{design}.func.slow.lib", f"{design}.shift.fast.lib"]:
    os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(target, name))
print(f"damage_views.py: {target}, four abstract faults, four Liberty faults, one SDC path, no fast SPEF")
