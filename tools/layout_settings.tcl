# Settings of the layout tool that the database keeps from the floorplan on.
# Its repairs would buffer nets against crosstalk, which no limit of the
# project asks for; at a top level that took thousands of buffers.
set_signoff_parts -noise_cures 0
