# Release 1.4 tests
