# The stream list of the release 1.4 compare with the workload stream left out
/^workload$/d
