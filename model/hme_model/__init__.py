# Arowana-HME reference model
