# digests of release 1.1's final layout (final.def of run r19, commit fb35ec8, the layout of
# release 1.1), written by python3 scripts/layout_digest.py on that DEF
netlist 24edf1618beefb1e57b0e2a75ccd427ca8aec6a55984e4300b0f716910710caf
placement ef0b46fb75e54c916c9f595262cf3522ef9f00d0870de05eaf2458264d1f8169
wiring aaa0d9af385707665aaac0c129cb1ab9427bbfeb64f9d4592ca3d5261920a189
