# Supply connections

# Connect the buffers that placement added to VDD and VSS, by the rules that
# the power grid stored in the database
global_connect
