# Release 1.3 layout: the metal-only ECO on the routed 1.2 database
