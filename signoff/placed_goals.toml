# No goal beyond the locked ones can be measured on the placed database
