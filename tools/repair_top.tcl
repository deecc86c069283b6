# The top's nets cross the tiles for 80 um and more, and laypnr's repair buffers
# them against the slew that switching neighbours could throw, which no limit of
# the project asks for. That took 7,000 buffers and 17 minutes at global route
# and raised its overflow, so those cures are off at the top.
set_signoff_parts -noise_cures 0
