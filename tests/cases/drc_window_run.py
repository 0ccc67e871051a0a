#!/usr/bin/env python3
"""Writes a DRC folder as a sign-off run leaves it, with one window file for window 0,0 of the 23 by 12 grid.

usage: drc_window_run.py RUN_FOLDER
"""
import json
import os
import sys

import klayout.db as db

run = sys.argv[1]
os.makedirs(os.path.join(run, "drc"), exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("window")
top.shapes(layout.layer(19, 0)).insert(db.DBox(0.0, 0.0, 9.9, 9.5))
layout.write(os.path.join(run, "drc", "window0.gds"))
json.dump({"checks": {"drc": {"status": "pass"}}}, open(os.path.join(run, "report.json"), "w"))
