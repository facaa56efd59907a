# The record loses the tie nets of the spare clusters, whose pins the ECO
# took, as if they had been rerouted unnoticed.
/^net	spare_[0-9]*_tie	/d
