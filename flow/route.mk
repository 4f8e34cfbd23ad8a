# Routing and finishing settings of gully_sched (included by config.mk)

# Global route
# The platform's 25% layer adjustment left no overflow on this floorplan
# (0 on every layer at 49% of M2 in the trial tree), so it stands.
