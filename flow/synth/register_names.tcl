# Register names

# Map the RTL's arrays to flip-flops before synthesis proper. Its memory passes
# would merge the words of an unpacked array into wider ones, or fold an output
# register into a read port, and the flip-flops would lose the RTL's names.
# The bare proc is Tcl's own command here, so it goes through yosys, and -norom
# keeps case tables out of ROMs for the same reason.
yosys proc -norom
memory_collect
memory_map
