# Top router settings

# Turn off the cures of nets that neighbours may throw
# By default laypnr's repair_design buffers every net into or over a hardened
# block for crosstalk, which no sign-off limit asks for. At the top that added
# 6,142 buffers at global route and cost 80 ps of setup. The setting is kept in
# the database from the floorplan on.
set_signoff_parts -noise_cures 0
