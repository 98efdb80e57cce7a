# Release 1.3 on release 1.2's database: the AHB slave's synchronizers of the core status and of
# the snapshot acknowledge leave the fabric reset. Nets and cells are those of release 1.2's
# ECO netlist, which keeps release 1.1's names.
#
#   eco_join CELL PIN NET     moves one pin of a cell onto a net that exists already
#
# Synthesis folded the synchronous reset into each synchronizer flop's input:
#   first flop   D = AND2(~rst, d)       _097014_ (core status), _097015_ (acknowledge)
#   second flop  D = NOR2(meta_n, rst)   _085016_ (core status), _085017_ (acknowledge)
# rst is the fabric domain's internal reset (net5957, and net9228 and net9234 inverted through
# buffers). Each gate's reset input joins the gate's other input, which leaves AND2(d, d) = d
# and NOR2(meta_n, meta_n) = meta. No cell is added, removed or moved.
#
# release 1.2 nets that the gates read
#   _013183_  u_config_sync.settle_count[3], the core status
#   _015504_  u_counters.snapshot_ack
#   _009092_  u_core_ready_sync.meta inverted (flop output)
#   _009093_  u_ack_sync.meta inverted (flop output)

# core status
eco_join _097014_ A _013183_
eco_join _085016_ B _009092_

# snapshot acknowledge
eco_join _097015_ A _015504_
eco_join _085017_ B _009093_
