# Included in place of the ECO's frozen-check exceptions by the runs of
# revision B's engine configurations that read no layout (CI's lock, design
# and bench checks), since the ECO writes those exceptions only beside its
# own layout. A run that includes this file judges no frozen check.
