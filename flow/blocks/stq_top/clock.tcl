# Top level clock settings: filled in once the bank's views exist
