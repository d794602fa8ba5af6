# -----------------------------------------------------------------------------
# top_floorplan.tcl    Router settings kept in the top's database
# -----------------------------------------------------------------------------

# The router's repair otherwise buffers nets over the partitions against
# crosstalk, which no limit of the top asks for. At the first global route
# that added 6,717 buffers to the spine and left 11 gcell edges over capacity.
set_signoff_parts -noise_cures 0
