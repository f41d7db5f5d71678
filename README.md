# Osuna-PBC sorted-bin parameter compactor

The compactor is the sorted-bin parameter compactor of a tile-based mobile
GPU. It takes pairs of a 12-bit bin and a 20-bit primitive ID from the
binning unit, two a cycle, sorts each chunk of up to 4,096 pairs stably by
bin in two radix-64 passes, and writes every bin's primitive IDs as a
nibble-coded stream with a size list through a 128-bit AXI4 master. It is
built in ASAP7 at 1.0 GHz as eight hardened bank partitions (four 256x32
SRAMs each) around a crossbar spine.

The documents are in doc/: the specification (design, floorplan,
clocking), the interface (ports, registers, output format, resets), the
integration notes and the design review record.

## Status

This is the trial-netlist stage. The table below gives the targets against
what has been measured, with the commit or run that measured it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Chunk period, reference scene | at most 2,800 cycles | pending | bench `workload` |

## Using it

The tools needed are the installed `signoff` command (the project's
sign-off), Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts and the
ASAP7 platform at `$FLOW_HOME`, and Python 3.

The test command, which continuous integration runs, is:

    make test

