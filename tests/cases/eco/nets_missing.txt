touched
missing
