# NOISE CURES
# Repairs would buffer nets that switching neighbours could upset, which no
# limit of this design asks for. The setting is kept in the database.
set_signoff_parts -noise_cures 0
