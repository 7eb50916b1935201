# The migration partition's sign-off folder given one level too deep, so that the file check fails
dict set folders ftm_migrate [dict get $folders ftm_migrate]/layout
