# an inverter under a name that no class takes
s/^_37927_\t/split37927\t/
