#!/usr/bin/env python3
"""Writes the eqcheck job that proves the placed netlist against the RTL, scan held off."""

import os

libraries = os.environ["LIB_SLOW"].split() + os.environ["MACRO_LIBS"].split()
print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'upmixer'
verilog_design2_top: 'upmixer'
liberty_files: [{', '.join(repr(l) for l in libraries)}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {os.environ.get('THREADS', '8')}
budget_wall_s: 3600
report_json: 'equiv.json'""")
